Run 025: the clock-tree stage does not always repeat
====================================================

Run 025 was a clean clone of 3face7c (``/work/run025``, empty build
folder ``/var/cache/run025_build``) running ``make route``, to see whether
the stages before the repair rebuild run 019's databases byte for byte, as
run 023 had, before a release run of the incremental default. Nothing else
ran on the machine during its placement and clock tree.

==============================  ==================  ==================
file                            run 019 (SHA-256)   run 025
==============================  ==================  ==================
synth/pds_slice.v               706aef3c841707b9    the same
floorplan/pds_slice.odb         943875fcb9dc8d99    the same
pdn/pds_slice.odb               eed43b43ee83184f    the same
place/pds_slice.odb             6a9fb4c5413b6635    the same
cts/pds_slice.odb               99e295de6841bf93    36e69581381f911a
==============================  ==================  ==================

The clock-tree logs differ first in the legalization after the tree, as
run 022's did::

    run 019:  [INFO DPL-0020] Mirrored 33856 instances   HPWL after 537810.7 u
    run 025:  [INFO DPL-0020] Mirrored 33857 instances   HPWL after 537810.8 u

Run 025's clock-tree database is byte for byte run 022's. Run 025 had the
flow library of release 1.1 and no CI beside it, so neither of run 022's
two differences (a shortened flow library, a CI run beside it) explains
that result. Run 025 was stopped in its global route.

The clock-tree stage alone, again
---------------------------------

Scratch clones of the same commit (``/work/cts1`` to ``/work/cts6``), each
with hard links of run 025's synthesis to placement, ran ``make cts``, two
at a time:

===========================================  =======================================
sessions                                     clock-tree database
===========================================  =======================================
plain, 8 threads (cts1, cts2)                99e2 (run 019's), 99e2
``setarch -R`` (no address randomization)    36e6 (run 022's), 99e2
plain again (cts1, cts2)                     99e2, 36e6
one thread (``set threads 1`` in cts.tcl)    36e6, 36e6 (336 and 333 s, against 222)
===========================================  =======================================

With eight threads the stage gave run 019's database in 6 of the 10 runs
counted here (runs 019 and 023, three plain scratch runs and one without
address randomization) and run 022's in the other 4 (runs 022 and 025, one
plain scratch run and one without address randomization). Address
randomization alone does not decide it. So some
step of the stage before the legalization depends on how its threads run;
which step was not found. One thread gave run 022's database twice, which
does not yet show that one thread always gives it.

What follows
------------

- "Results repeat byte for byte from the same scripts" held for runs 016 and
  017 and for runs 019, 020 and 023, but it is not a property of the flow:
  a clean run of the head reaches run 019's clock-tree database, which run
  024's layout and the committed Liberty models rest on, only in some runs.
  A release run that takes the other database builds another layout, and
  ``rebuilt`` then fails on the committed models.
- Pinning the stage to one thread would make it repeat, but it gives run
  022's database, which moves the layout, so the views would have to come
  from a run of that flow first. The fix below keeps run 019's.

The step, and the fix
---------------------

Four more scratch runs of the stage wrote the database after each step
(``write_db`` after the tree, the legalization of the tree, the setup
repair, the hold repair and the last legalization). All four were the same
at every one of those points, and three of them then saved run 022's
database and one run 019's: the difference comes from
``optimize_mirroring`` alone. In the published OpenROAD source it orders
nets of equal length by their addresses, and the threaded repairs before
it leave the session's memory in one of several states.

The same legalized database, mirrored in a new session, gave run 019's
database in all of 9 runs: 3 sessions with the slow Liberty only, 3 of the
new mirroring session (``flow/pds_slice/cts_mirror.tcl``, both corners and
the padding), and 3 ``make cts`` of the changed flow from run 025's
placement, run side by side (215 s for the tree session, 56 s for the
mirroring session). So the stage now writes its database before mirroring
(``unmirrored.odb``) and the mirroring session saves the stage, which
keeps run 019's clock tree and so the layout that release 1.1 and run 024
rest on. The committed mirroring session's summary and hold reports equal run
019's; one setup path of its report (``stripe_in_data[104]``) reads the stripe
clock's mean arrival 0.2 ps apart (229.8 against 230.0 ps), since the
session reads the constraints on another timer state. These six runs of the mirroring
session had its reports' constraints read after the save and before the
placement estimate; the committed session reads them after the estimate,
and one more run of it (on the same legalized database) gave the same
database again, with the summary and hold reports equal to run 019's. Ten
runs do not prove that the new session always gives the same database, and
no full clean run has used it.

Later runs
----------

Run 026, the clean run of ee3f7c1 with the mirroring session, wrote run
022's database after all (33,857 mirrored), while a scratch ``make cts`` of
the same flow from the same placement wrote run 019's; their
``unmirrored.odb`` files were the same. The two clock-tree databases differ
only in the orientation of ``hold7652``, which the global-route stage's
legalization sets again, and run 026 built run 024's routed layout byte for
byte. So run 022's database does not lead to another layout, and stopping
runs 022 and 025 after the clock tree was not needed. 39fc6a2 removes
``optimize_mirroring`` from the placement and clock-tree stages (run 027).
