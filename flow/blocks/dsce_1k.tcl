# the 1,024-pixel derivative, sold at 1.0625 GHz only
set design_name dsce_1k
set rtl_defines DSCE_1K
set outline_file flow/outline_1k.tcl
set core_period 941
# the layout depends on the thread count, so the derivative pins its own
set flow_threads 6

# SRAM row
# the 128x64 has twice the base's pin density along its edge, but the 276
# wires of a pair need only about 5.5 um of the channel's mouth, so the
# base's channel serves
set sram_master fakeram7_128x64
set sram_channel 15.0
set sram_halo 1.0
set sram_pair_gap 2.052
set sram_row_west_share 0.59

# spare groups beside units, as in the base
set spare_unit_groups {regs 2 30.0 15.0 rc 2 30.0 30.0}
