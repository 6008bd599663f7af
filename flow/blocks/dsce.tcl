# the block of release 2.1, built for the 1.2 GHz grade
set design_name dsce
set rtl_defines {}
set outline_file flow/outline.tcl
set core_period 833

# SRAM row
set sram_master fakeram_256x64
set sram_channel 15.0
set sram_halo 1.0
# neighbouring pairs stand twice the halo apart, rounded up to the site grid,
# so no row is left between them and their M1 to M4 obstructions clear each
# other by far more than the technology's largest spacing on those layers
# (0.072 um, wide M4)
set sram_pair_gap 2.052
set sram_row_west_share 0.59

# spare groups beside units: tag, group count, reach from the unit's median
# register and the farthest a group may stand from that median. The register
# block spread wider at 833 ps, and a cluster centre fell 19 um from its median
set spare_unit_groups {regs 2 30.0 15.0 rc 2 30.0 30.0}
