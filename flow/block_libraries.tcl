# the cells, SRAMs and partition view of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_$macro_suffix.lib
}
read_liberty $::env(PARTITION_VIEWS)/sgm_pair_$corner.lib
