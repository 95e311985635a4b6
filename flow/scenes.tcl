# both modes at both corners; the SRAM views are typical only and serve both corners
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set slow_cell_libs [lrange $slow_libs 0 end-[llength $sram_libs]]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene func_ss -mode func -liberty [concat $slow_cell_libs $sram_libs]
define_scene func_ff -mode func -liberty [concat $fast_libs $sram_libs]
define_scene shift_ss -mode shift -liberty [concat $slow_cell_libs $sram_libs]
define_scene shift_ff -mode shift -liberty [concat $fast_libs $sram_libs]
set_mode func
