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

# Coarse synthesis, one unit at a time
# Each unit is synthesized and mapped in its own module, and the mapped
# netlist is flattened afterwards. ABC maps without a delay target, so it
# recovers area on every path up to the slowest path of the network that it
# is given: mapped whole, the slowest lane path set that bound for every
# unit, and the netlist timed about 70 ps slower without wires (run 013,
# -35.8 ps flat against +34.1 ps mapped per unit, both on the func
# constraints at the slow corner). State registers keep their RTL encoding
# (no FSM recoding), so that register names and states match the RTL's.
# The steps are those of synth up to its fine part, with every optimization
# kept to the RTL's values where the RTL leaves them open (-keepdc). Without
# it, registers that no reset sets were simplified on such values, and the
# compare with the RTL failed on 4,274 registers (run 014).
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -keepdc

# Fine synthesis
# Arithmetic stays with ABC, because the platform's FA and HA cells are slow
# at the slow corner.
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap
opt -keepdc -fast
hierarchy -check
check

# Register names
# The RTL, read flat, names each register after the net that its output
# drives, and where several named nets are joined (a unit's output port and
# the net of the level above, or a struct field and the register behind
# it), it takes the lexically smallest name. The netlist's registers take
# the same names: a flat copy of the unit-level netlist, before any named
# net is purged, gives each register's named nets (scripts/register_names.py),
# and the mapped netlist's registers are renamed once flattened (below).
# The units keep public, unique register names until then.
yosys rename -wire t:*DFF*
yosys rename -enumerate -pattern register_% t:*DFF*
yosys design -save units
yosys flatten -noscopeinfo
yosys opt_clean
yosys delete {t:*DFF* %n}
yosys write_json $out_dir/registers.json
yosys design -load units
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python scripts/register_names.py $out_dir/registers.json $design $out_dir/registers.txt]
set register_names {}
set handle [open $out_dir/registers.txt]
while {[gets $handle line] >= 0} {
  lappend register_names {*}[split $line " "]
}
close $handle
file delete $out_dir/registers.json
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

# Flat netlist
# Flattening after mapping joins the units' nets, so pass-through
# connections need no buffers. Flat names join the instance path with dots
# (g_lane[0].u_lane.x), as the RTL reads when it is flattened. A constant
# that one unit gives another stays a tie net into mapped gates.
yosys flatten -noscopeinfo
opt_clean -purge

# Registers renamed after their RTL nets, by way of temporary names, since
# a register's new name may be another's old one
yosys cd $design
set index 0
set renamed {}
set gone 0
foreach {old new} $register_names {
  if {[catch {yosys rename $old register_rename_$index}]} {
    incr gone
  } else {
    lappend renamed $index $new
  }
  incr index
}
foreach {index new} $renamed {
  yosys rename register_rename_$index $new
}
yosys cd
puts "synthesis: [expr {[llength $renamed] / 2}] registers renamed after their RTL nets, $gone removed by optimization after naming"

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
