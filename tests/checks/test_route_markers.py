"""scripts/checks/route_markers.py on small made-up inputs: it passes only
taper markers with an empty default-rule report, and fails every other case."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "checks" / "route_markers.py"

DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clk ( b1 Y ) ( b2 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 TAPER ( 1000 1000 ) ( 1100 * )
      NEW M1 TAPER ( 1000 1000 ) VIA12
      NEW M3 ( 1100 1000 ) ( * 3000 )
      NEW M3 TAPER ( 1000 1000 ) ( * 1100 )
      NEW M2 ( 1100 3000 ) ( 1300 * ) ;
    - data ( b3 Y ) ( b4 A )
      + ROUTED M2 TAPER ( 2000 2000 ) ( 2100 * ) ;
END NETS
END DESIGN
"""

TAPER = """violation type: Metal Spacing
\tsrcs: net:clk net:VDD
\tbbox = (1.0100, 1.0090) - (1.0400, 1.0270) on Layer M2
"""
FAR = """violation type: Metal Spacing
\tsrcs: net:clk net:data
\tbbox = (1.1000, 2.0000) - (1.1180, 2.0180) on Layer M3
"""
BESIDE = """violation type: Metal Spacing
\tsrcs: net:clk net:data
\tbbox = (1.1300, 1.0000) - (1.1480, 1.0180) on Layer M2
"""
BEYOND = """violation type: Metal Spacing
\tsrcs: net:clk net:data
\tbbox = (1.1600, 1.0000) - (1.1780, 1.0180) on Layer M2
"""
ON_M3 = """violation type: Metal Spacing
\tsrcs: net:clk net:data
\tbbox = (1.0090, 1.0100) - (1.0270, 1.0400) on Layer M3
"""
OTHER_LAYER = """violation type: Metal Spacing
\tsrcs: net:clk net:data
\tbbox = (0.9700, 1.0600) - (0.9880, 1.0780) on Layer M2
"""
RULED_WIRE = """violation type: Metal Spacing
\tsrcs: net:clk net:data
\tbbox = (1.2000, 3.0090) - (1.2300, 3.0270) on Layer M2
"""
INSTANCE = """violation type: Metal Spacing
\tsrcs: inst:clk net:data
\tbbox = (1.0100, 1.0090) - (1.0400, 1.0270) on Layer M2
"""
SHORT = """violation type: Short
\tsrcs: net:clk net:data
\tbbox = (1.0100, 1.0090) - (1.0400, 1.0270) on Layer M2
"""
UNRULED = """violation type: Metal Spacing
\tsrcs: net:data net:VSS
\tbbox = (2.0100, 2.0090) - (2.0400, 2.0270) on Layer M2
"""


def run(tmp_path, report, default, def_text=DEF, skip=()):
    paths = {}
    for name, text in (("check.def", def_text), ("check.rpt", report), ("check_default.rpt", default)):
        path = tmp_path / name
        if name not in skip:
            path.write_text(text)
        paths[name] = str(path)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), paths["check.def"], paths["check.rpt"],
         "--default-report", paths["check_default.rpt"]],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_taper_markers_and_empty_default_report_pass(tmp_path):
    code, out = run(tmp_path, TAPER + TAPER, "")
    assert code == 0, out
    assert "PASS route_markers: 2 markers, 2 on default-rule (TAPER)" in out


def test_no_markers_pass(tmp_path):
    code, out = run(tmp_path, "", "")
    assert code == 0, out


def test_marker_with_the_default_rules_fails(tmp_path):
    code, out = run(tmp_path, TAPER, TAPER)
    assert code == 1
    assert "with the default rules" in out and out.startswith("  other:")


def test_marker_far_from_taper_shapes_fails(tmp_path):
    code, out = run(tmp_path, TAPER + FAR, "")
    assert code == 1
    assert "FAIL route_markers: 2 markers, 1 on default-rule (TAPER)" in out


def test_reach_of_40_nm(tmp_path):
    code, out = run(tmp_path, BESIDE, "")
    assert code == 0, out
    code, out = run(tmp_path, BEYOND, "")
    assert code == 1, out


def test_other_marker_types_and_unruled_nets_fail(tmp_path):
    for marker in (SHORT, UNRULED, ON_M3, OTHER_LAYER, RULED_WIRE, INSTANCE):
        code, out = run(tmp_path, marker, "")
        assert code == 1, marker


def test_missing_inputs_fail(tmp_path):
    for name in ("check.def", "check.rpt", "check_default.rpt"):
        folder = tmp_path / name.replace(".", "_")
        folder.mkdir()
        code, out = run(folder, TAPER, "", skip=(name,))
        assert code == 1, name
        assert out.startswith("FAIL route_markers:"), out


def test_truncated_entries_fail(tmp_path):
    cut = TAPER.rsplit("\n", 2)[0] + "\n"
    code, out = run(tmp_path, cut, "")
    assert code == 1 and "parsed" in out
    code, out = run(tmp_path, TAPER, cut)
    assert code == 1 and "parsed" in out


def test_def_without_nets_fails(tmp_path):
    code, out = run(tmp_path, TAPER, "", def_text=DEF.replace("NETS 2 ;", "NETZ 2 ;"))
    assert code == 1 and "no NETS section" in out
