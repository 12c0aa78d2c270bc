# Top level with its four bank instances, 1.0 GHz grade
include = ["signoff/hailstone_ct.limits.toml", "signoff/hailstone_ct.common.toml"]
design = "designs/hailstone_ct.json"
patience = 3

[[macro]]
name = "hailstone_bank"
lef = "build/views/hailstone_bank/hailstone_bank.lef"
gds = "build/layout/hailstone_bank/final.gds"
lib = { slow = "build/views/hailstone_bank/hailstone_bank_slow.lib", fast = "build/views/hailstone_bank/hailstone_bank_fast.lib", typical = "build/views/hailstone_bank/hailstone_bank_typical.lib" }
report = "build/signoff/hailstone_bank/report.json"

# scan ports in functional mode, where scan_en is low and the chains carry no data, at half the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[mode]]
name = "func"
sdc = ["constraints/hailstone_ct_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hailstone_ct_shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# The early branch of core_clk, declared as a clock of its own at its taps, has core_clk's period and
# uncertainties. The taps exist only once the tree is built, so a netlist without them has no such clock.
[[timing.clock]]
name = ["core_clk_early"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["core_clk_early"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# The exact credit check after a core reset with lines in flight in every bank
[[fault]]
patch = "tests/cases/credit_no_core_reset.patch"
fails = "bench"

# fold mutants of the merge stage, for the bench's fold tests at the ports
[[fault]]
patch = "tests/cases/bucket_fold_unrotated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/signature_fold_unrotated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bucket_key_top_bit_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/signature_key_top_bit_low.patch"
fails = "bench"

# Targets of release 1.4 at this grade. The placed cells are counted with the spares aside. Sign-off's figure
# counts them, so their number is taken off: 15 islands of 15 cells (flow/spare_mix.tcl and the spine and
# register front grids of the top's settings), which make check-spares counts in the layout.
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 225"
max = 21100

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 127.9
