# Repair of pds_slice on its extracted parasitics, extraction session of the
# incremental route (REPAIR_ROUTE incremental, mk/layout.mk)
# This session extracts the routed database of the stage before and writes
# only the SPEF. A database written after extract_parasitics reads back with
# broken signal wires: run 020's repair stage database, extracted, written
# and read again, is 288 MB against 316 MB, and the detailed router's check
# finds 34,921 markers in a 20 x 20 um box where the database as routed has
# 29. So the repair session (repair.tcl) reads the routed database as it was
# written by routing, with these parasitics, and edits and writes that.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set repair_from $::env(REPAIR_FROM)
set repair_stage $::env(REPAIR_STAGE)
set out_dir $build_dir/$repair_stage
file mkdir $out_dir
set_thread_count 12
read_db $build_dir/$repair_from/$design.odb
step_done open

# The kit has one extraction rule set, used for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/before_repair.spef
step_done extraction
