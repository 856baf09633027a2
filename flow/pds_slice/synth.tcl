# Synthesis of pds_slice at the slow corner (yosys -c)
yosys -import
source flow/pds_slice/setup.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set rtl_files $::env(FLOW_RTL)

# Cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Elaboration
yosys read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# Coarse synthesis, flat
# The design is flattened before coarse synthesis, so constants propagate
# across unit boundaries and no pass-through buffers are needed between
# units. Flat names join the instance path with dots (g_lane[0].u_lane.x),
# as the RTL reads when it is flattened, so register names match the RTL's.
# State registers keep their RTL encoding (no FSM recoding), for the same
# reason.
yosys proc
yosys flatten -noscopeinfo
synth -top $design -nofsm -run coarse:fine
opt -purge

# Arithmetic stays with ABC, because the platform's FA and HA cells are slow
# at the slow corner.
synth -top $design -run fine:check -noabc
yosys rename -wire t:*DFF*
opt -purge

# Flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Gates
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $synth_buffer 0]"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib [lsearch -all -inline [flavor_libs SS] *_LVT_*] {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

# Names
# ABC's cells come out with bare numbers. Each takes a name from a net that
# it drives or reads, so the floorplan can tell the units' cells apart.
autoname

# Reports
tee -o $out_dir/check.rpt check
tee -o $out_dir/cells.rpt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
