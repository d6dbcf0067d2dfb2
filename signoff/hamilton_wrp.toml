# Hamilton-WRP, the one flat level
include = ["signoff/hamilton_wrp.limits.toml", "signoff/hamilton_wrp_common.toml"]
design = "design.json"
patience = 3

# The build folder; make passes its own with -D build=...
[vars]
build = "build/hamilton_wrp"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The bench must tell zero data of an AXI error beat from the data as returned
[[fault]]
patch = "tests/faults/error_data_leak.patch"
fails = "bench"

# Burst error count
# Faults of the count that no case shows at the end of a frame alone: an
# error on a last beat only, a core reset inside an error burst, and bursts
# of different IDs interleaved
[[fault]]
patch = "tests/faults/count_ignores_last_response.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flags_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/one_error_flag.patch"
fails = "bench"

# The 1.2 GHz grade: the period that the layout is timed at, so that a run at
# a slower clock cannot pass as the grade
[[goal]]
figure = "period_ns"
max = 0.8334

# Clock networks' power in the workload at 1.2 GHz, both clocks' trees and
# gates (1.5: 5.05 mW at 1.0 GHz, 6.06 mW at the same energy per cycle)
[[goal]]
figure = "clock_power_mw"
max = 6.5

# Power of the whole block in the workload, standard cells and macros, with
# each SRAM clocked only in its access cycles (1.6: 136.82 mW, of which
# 84.0 mW is the assumed macro power of the grade)
[[goal]]
figure = "power_mw"
max = 125.0
