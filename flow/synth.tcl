yosys -import
source $::env(FLOW_DIR)/settings/platform.tcl
source $::env(FLOW_DIR)/settings/synth.tcl
set out $::env(FLOW_OUT)

# The counting pass keeps the hierarchy so that cells can be charged to units.
set counting [expr {[info exists ::env(SYNTH_COUNT)] && $::env(SYNTH_COUNT)}]

# A counting pass may take one unit as its top, with its parameters given as NAME=VALUE.
if {$counting && [info exists ::env(SYNTH_TOP)]} {
  set design_name $::env(SYNTH_TOP)
}

# LIBRARIES
foreach library $stdcell_libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}
foreach master $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $out/lib/$master.lib
}

# READ
set slang_arguments [list -D SYNTHESIS --ignore-assertions --top $design_name]
if {$counting} {
  lappend slang_arguments --keep-hierarchy
  if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
      lappend slang_arguments -G $parameter
    }
  }
}
read_slang {*}$slang_arguments {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $design_name

# MEMORIES
# Register arrays are mapped to flops before synth, which would widen their words
# and fold address and output flops into the read ports. The flops it maps back
# carry other names or none, so the RTL check cannot pair them with the RTL.
memory_collect
memory_map

# REPLICAS
# Registers named *_replica* are copies that split a large fan-out. Synthesis
# merges equal registers and equal bits of one register, so these registers are
# split into single bits and each bit is kept.
splitcells w:*_replica* %ci1 c:* %i
setattr -set keep 1 w:*_replica* %ci1 c:* %i

# COARSE
# The FSM passes are left out, since they recode state registers and the RTL
# check can then not pair them with the RTL's.
if {$counting} {
  synth -nordff -nofsm -top $design_name -run :fine
} else {
  synth -flatten -nordff -nofsm -top $design_name -run :fine
}
opt_clean -purge
synth -top $design_name -run fine: -noabc -extra-map $adder_map

# CLOCK GATES
# Yosys ties the test enable of the gates it adds; every gate must follow the test mode port.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_minimum_flops
if {!$counting} {
  foreach cell [tee -q -s result.string select -list t:ICG*] {
    connect -port [lindex [split $cell /] 1] SE $test_mode_port
  }
}
opt_clean -purge

# FLOPS
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set dont_use_arguments {}
foreach pattern $dont_use_cells {
  lappend dont_use_arguments -dont_use $pattern
}
dfflibmap -liberty $flop_library {*}$dont_use_arguments
opt

# LOGIC
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
set library_arguments {}
foreach library $stdcell_libraries {
  lappend library_arguments -liberty $library
}
abc -script $::env(FLOW_DIR)/abc.script {*}$library_arguments {*}$dont_use_arguments \
  -constr $out/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# CHECKS
foreach master $macro_masters {
  lappend library_arguments -liberty $out/lib/$master.lib
}
if {$counting} {
  tee -q -o $out/reports/synth_units.json stat -json {*}$library_arguments
  exit
}
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$library_arguments
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
