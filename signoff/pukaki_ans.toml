include = ["signoff/pukaki_ans.limits.toml", "signoff/pukaki_ans.sources.toml", "signoff/pukaki_ans.design.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_eco.odb"
gds = "build/flow/8_eco.gds"

# EXTRA BENCHES
# The read-back of every tree node at every depth, which the locked bench reads only at nodes 0 and 1

[[extra_bench]]
top = "pukaki_ans_tree_tb"
files = ["tests/bench/tree_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tree"]

# GOALS OF RELEASE 1.2
# Release 1.1 draws 16.80 mW in its standard cells and 99.42 mW in all, on the workload's power window at TT in
# func (runs/power.rst). The standard cells are the part the design controls, and 10% of them is to be
# recovered: at most 15.12 mW. The total must come out below release 1.1's as well.

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.12

[[goal]]
figure = "power_mw"
max = 99.42

# Power may be bought with slack, but not all of it. Release 1.1 has +97.0 ps at SS in func and bist, and
# 40 ps is about 3% of the period.

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.040

# Hold at FF in every mode, as in releases 1.0 and 1.1

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_bist_FF_ns"
min = 0.0

# FAULTS
# The project's own checks of the final netlist and layout, each given a bad input

[[fault]]
name = "scan_in_crossed"
build = '''python3 -c 'import re,sys; p="build/flow/views/pukaki_ans.v"; t=open(p).read(); t,n=re.subn(r"\(scan_in\[3\]\)", "(scan_in[4])", t); open(p,"w").write(t); sys.exit(n != 1)' '''
command = "make gate-scan GATE=build/gate_fault"
says = "RESULT FAIL"
needs = ["build/flow/views/pukaki_ans.v", "build/flow/views/pukaki_ans.chains.txt"]

[[fault]]
name = "macro_read_bit_low"
build = '''python3 -c 'import re,sys; p="build/flow/views/pukaki_ans.v"; t=open(p).read(); t,n=re.subn(r"(\.\w+\().gb_rdata\[3\]\[0\] \)", "\\g<1>1\x27b0)", t); open(p,"w").write(t); sys.exit(n == 0)' '''
command = "make gate-bist GATE=build/gate_fault"
says = "RESULT FAIL"
needs = ["build/flow/views/pukaki_ans.v"]

[[fault]]
name = "reset_port_cut"
build = '''python3 -c 'import re,sys; p="build/flow/views/pukaki_ans.v"; t=open(p).read(); t,n=re.subn(r"\(rst_n\)", "(1\x27b1)", t); open(p,"w").write(t); sys.exit(n != 1)' '''
command = "make gate-reset GATE=build/gate_fault"
says = "RESULT FAIL"
needs = ["build/flow/views/pukaki_ans.v"]

[[fault]]
name = "chain_order_swapped"
build = '''python3 -c 'import sys; p="build/flow/chains.txt"; lines=open(p).read().split("\n"); h=lines.index(next(l for l in lines if l.startswith("chain 3 "))); a,b=lines[h+11].split(),lines[h+12].split(); lines[h+11]=lines[h+11].replace(a[1],b[1]); lines[h+12]=lines[h+12].replace(b[1],a[1]); open(p,"w").write("\n".join(lines))' '''
command = "CHECKPOINT=8_eco ITEMS=chain_description THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl"
says = "differs from the traced chains"
needs = ["build/flow/8_eco.odb", "build/flow/chains.txt"]
