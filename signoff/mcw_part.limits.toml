# mcw_part: the writer partition, hardened eight times in mcw_top.
# Limits of the specification. Port budgets of the partition follow the top's split
# and stand in the project's own configuration.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 21,000 cells.
cells = 42000

[limits]
# 3% per rail at 1.25 times virus power, top and partition together, is 2.4% at
# the virus power itself; the partition's share, fed at its M6 supply pins.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# IR power of each macro, added to its Liberty power.
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.2
fakeregfile_64x64 = 1.2
fakeram7_256x32 = 0.8

# Outline at RTL freeze: the 3:2 rectangle sized for 53% utilization of
# cells, taps and macros, held within one point of utilization either way
# (19,474 um2 at the freeze).
[[goal]]
figure = "die_area_um2"
min = 19300
max = 20150
