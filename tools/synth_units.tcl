lassign $argv out_dir top channels
set rtl_files [lrange $argv 3 end]

set_thread_count 8

# same libraries, barred cells, register rules, estimate and constraints as synth.tcl
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Every module is kept, but logic is optimized over the borders and only then grouped into the
# modules, so that the netlist stays close to the flat one and each cell still names its unit.
set_keep_hierarchy -all -across

read_rtl -top $top -parameter SCQAM_CHANNELS=$channels $rtl_files

set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {leak_price 0.2}
read_sdc -read_dir /opt/signoff constraints/aquarius_duc.func.sdc

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/$top.v
