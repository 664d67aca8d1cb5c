# simulator command of the project's own checks, which fill in {files} and {top}
SIMULATE = poppy sim -nospecify --threads $(THREADS) --seed 1 -f {files} --top {top}
# the same on one thread, for checks that run several simulations at once
SIMULATE_ONE_THREAD = poppy sim -nospecify --threads 1 --seed 1 -f {files} --top {top}

# the netlist run of a capture check with delays from SDF, whose checks only report, each to a row of {report}
# and through the plug-in {plugin} to a row with its source line; {sdf}, {report} and {plugin} are filled in too
SIMULATE_TIMED = poppy sim --threads 1 --seed 1 -sdf max:capture_tb.dut={sdf} -tchk_report {report} -vpi {plugin} \
  -f {files} --top {top}

# the testbench's BIST runs with delays from SDF, each timing-check report written to {checks}
SIMULATE_BIST_TIMED = poppy sim --threads 1 --seed 1 -sdf max:inb_tb.dut={sdf} -tchk_report {checks} -f {files} --top {top}

# the testbench's reset race runs with delays from SDF, as the BIST runs, each timing-check report written to {checks}
SIMULATE_RACE_TIMED = poppy sim --threads 1 --seed 1 -sdf max:inb_tb.dut={sdf} -tchk_report {checks} -f {files} --top {top}
