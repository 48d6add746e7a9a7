# Synthesis for shimoni: the ORFS sequence with clock gating before flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# coarse synthesis, keeping every module for triage
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# clock gates
set icg_cell $::env(CLOCK_GATE_CELL)
set gates_before [tee -q -s result.string select -list t:$icg_cell]
clockgate -pos $icg_cell GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates_after [tee -q -s result.string select -list t:$icg_cell]

# Yosys leaves the test pin of a new gate open. Each one is tied to scan_en
# through a new input port on every module between it and the top.
proc module_of { path } { return [string range $path 0 [expr { [string first / $path] - 1 }]] }
proc cell_of { path } { return [string range $path [expr { [string first / $path] + 1 }] end] }

set needs_port {}
set new_gates 0
foreach path [split [string trim $gates_after] "\n"] {
  if { $path eq "" || [lsearch -exact [split $gates_before "\n"] $path] >= 0 } {
    continue
  }
  set module [module_of $path]
  if { $module ne $top } {
    add -input scan_en 1 $module
  }
  connect -port [cell_of $path] SCE scan_en $module
  incr new_gates
  if { $module ne $top && [lsearch -exact $needs_port $module] < 0 } {
    lappend needs_port $module
  }
}

set pending $needs_port
while { [llength $pending] } {
  set module [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach path [split [string trim [tee -q -s result.string select -list t:$module]] "\n"] {
    if { $path eq "" } {
      continue
    }
    set parent [module_of $path]
    if { $parent ne $top } {
      add -input scan_en 1 $parent
      if { [lsearch -exact $needs_port $parent] < 0 } {
        lappend needs_port $parent
        lappend pending $parent
      }
    }
    connect -port [cell_of $path] scan_en scan_en $parent
  }
}
puts "Clock gates added: $new_gates, modules given a scan_en port: [llength $needs_port]"

# flops, logic, ties
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
