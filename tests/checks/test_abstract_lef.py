"""scripts/abstract_lef.py on a small made-up abstract: in a row of abutted
copies, no M7 obstruction may come within the minimum spacing of a reserved
track of the row's one grid, the neighbours' first and last tracks included,
and a bad input (a supply pin off M9) must fail."""

import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "abstract_lef.py"

# M7: width 0.032, spacing 0.032; M9: width 0.04, spacing 0.04
TECH = """LAYER M7
  TYPE ROUTING ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7
LAYER M9
  TYPE ROUTING ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M9
"""

# 2.56 um wide: ten reserved tracks at 0.016 + k * 0.256 um
WIDTH = 2.56


def abstract(supply_layer="M9"):
    return f"""VERSION 5.8 ;
MACRO probe
  CLASS BLOCK ;
  SIZE {WIDTH} BY 4 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1 3.916 1.024 4 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER {supply_layer} ;
        RECT  1 0 1.2 4 ;
    END
  END VDD
  OBS
    LAYER M7 ;
     RECT  0 0 {WIDTH} 4 ;
    LAYER M9 ;
     RECT  0 0 {WIDTH} 4 ;
  END
END probe
END LIBRARY
"""


def run(tmp_path, text):
    source = tmp_path / "abstract.lef"
    source.write_text(text)
    tech = tmp_path / "tech.lef"
    tech.write_text(TECH)
    output = tmp_path / "out.lef"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(source), str(output), "--tech", str(tech),
         "--track-offset", "0.016", "--track-pitch", "0.064", "--reserved-every", "4",
         "--header", "probe"],
        capture_output=True, text=True)
    return result, output


def m7_obstructions(text):
    block = re.search(r"LAYER M7 DESIGNRULEWIDTH 0.032 ;\n((?:\s+RECT .*\n)*)", text)
    assert block, "no M7 obstruction in the output"
    return [tuple(map(float, line.split()[1:5])) for line in block.group(1).splitlines()]


def test_reserved_tracks_open_across_abutted_copies(tmp_path):
    result, output = run(tmp_path, abstract())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "10 reserved M7 tracks open" in result.stdout
    rects = m7_obstructions(output.read_text())
    assert abs(rects[-1][2] - (WIDTH - 0.032)) < 1e-9, rects[-1]
    # three abutted copies; the middle one's obstructions against every track
    # of the row's grid
    tracks = [0.016 + k * 0.256 for k in range(-11, 21)]
    for x0, _, x1, _ in rects:
        for track in tracks:
            low, high = track - 0.016 - 0.032, track + 0.016 + 0.032
            assert x1 <= low + 1e-9 or x0 >= high - 1e-9, (x0, x1, track)
    # and between the gaps the layer stays blocked
    assert sum(x1 - x0 for x0, _, x1, _ in rects) > 0.5 * WIDTH


def test_supply_pin_off_the_supply_layer_fails(tmp_path):
    result, _ = run(tmp_path, abstract(supply_layer="M8"))
    assert result.returncode != 0
    assert result.stdout.startswith("FAIL abstract: supply pin VDD has shapes on M8")
