# benches and faults of the derivative dsce_1k

# the derivative's own bench: slices of 1,024, 1,016 and 64 pixels, slices too
# wide for the line buffers and the slices after them, widths written during
# a slice, the edge of the line error, core resets and MAX_WIDTH
[[extra_bench]]
top = "dsce_1k_tb"
files = ["tests/dsce_1k_tb.sv"]
plusargs = ["+test=w1024", "+test=widths", "+test=too_wide", "+test=mid_write", "+test=edge", "+test=core_reset", "+test=max_width"]
timescale = "1ns/1ps"

# the base's second bench, whose slices are 64 pixels wide, through the shell
# that the bench of record uses
[[extra_bench]]
top = "dsce_extra_tb"
files = ["tests/dsce_1k_as_dsce.sv", "tests/dsce_extra_tb.sv"]
plusargs = ["+test=cuts +max_width=1024", "+test=ties +max_width=1024"]
timescale = "1ns/1ps"

# Faults of the width limit and of MAX_WIDTH. Only the derivative's own bench
# plays a slice too wide or reads 0x02C, and the sign-off runs that bench in
# coverage and mutants alone, so each fault is shown by the project's
# simulator run of it.
[[fault]]
patch = "tests/cases/faults/wide_not_halted.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=too_wide TB_DIR=build/tb-fault-1k"
says = "too_wide: FAIL"

[[fault]]
patch = "tests/cases/faults/wide_segment_wrap.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=too_wide TB_DIR=build/tb-fault-1k"
says = "w1032, 40 cycles after its first pixel: STATUS reads 00000000"

[[fault]]
patch = "tests/cases/faults/wide_limit_low_bits.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=too_wide TB_DIR=build/tb-fault-1k"
says = "w2048, 40 cycles after its first pixel: STATUS reads 00000000"

[[fault]]
patch = "tests/cases/faults/wide_error_late.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=edge TB_DIR=build/tb-fault-1k"
says = "LINE_ERROR of a slice too wide read for starts up to edge base + (-1)"

[[fault]]
patch = "tests/cases/faults/max_width_alias.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=max_width TB_DIR=build/tb-fault-1k"
says = "unmapped address 22c next to MAX_WIDTH reads 00000400"

[[fault]]
patch = "tests/cases/faults/max_width_write_lands.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=max_width TB_DIR=build/tb-fault-1k"
says = "after writing 00000000 to MAX_WIDTH: register 008 reads 00000000"

# a width field of 0, which the line checks would take as 2,048 pixels,
# let through the width check (design review, R49)
[[fault]]
patch = "tests/cases/faults/wide_zero_field.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_TOP=dsce_1k_tb TB_RUNS=too_wide TB_DIR=build/tb-fault-1k"
says = "w2048 under a width field of 0, 40 cycles after its first pixel: STATUS reads 00000000"

# a clearing write of STATUS that wins over an event in the same cycle, shown
# by the project's simulator run of the bench of record with the register
# block checker bound in
[[fault]]
patch = "tests/cases/faults/status_write_wins.patch"
command = "make tb-simulator TB_BLOCK=dsce_1k TB_RUNS=errors TB_DIR=build/tb-fault-1k"
says = "STATUS bit 0 cleared by a write that met its event"
