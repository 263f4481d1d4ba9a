# Tool command lines of the project's own checks (scripts/checks.mk)

CHECK_THREADS := 2

# simulate FILE_LIST TOP: RTL in four states, registers start at X
RTL_SIM = poppy sim --threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2)

# simulate FILE_LIST TOP PLUSARGS: the testbench on the RTL, with tb/ for its include files
BENCH_SIM = poppy sim --threads $(CHECK_THREADS) --seed 1 -Itb -f $(1) --top $(2) $(3)

# simulate FILE_LIST TOP PLUSARGS VCD: the testbench on the RTL, every signal and array into VCD
BENCH_VCD = poppy sim --threads $(CHECK_THREADS) --seed 1 -Itb -f $(1) --top $(2) $(3) -vcd $(4) +vcd_arrays

# simulate FILE_LIST TOP: gate-level netlists with the cell models of scripts/cell_models.py, which
# carry no timing
NETLIST_SIM = poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify -f $(1) --top $(2)

# Flat timing sessions take seconds here, against minutes in sta.
FLAT_TIMING = laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit

# Lines of the timing tool's logs that the checks leave out of their reports
CHECK_LOG_FILTER = grep -v -e '^read .*generated-by' -e '^generated-by' -e 'STA-1212' -e 'LPN-0068'
