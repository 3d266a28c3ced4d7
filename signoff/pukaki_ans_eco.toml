# Release 1.1: the metal-only ECO of eco/tready.tcl on release 1.0's final database (eco/eco.mk).
# Same locked limits, sources and design part as release 1.0 (pukaki_ans.toml); its own files, frozen
# start, goals and faults.
include = ["signoff/pukaki_ans.limits.toml", "signoff/pukaki_ans.sources.toml", "signoff/pukaki_ans.design.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/9_tready.odb"
gds = "build/eco/9_tready.gds"

# FROZEN
# Release 1.0 is handed over, and chip integration builds on its base layers, abstract and port timing. The
# ECO only reconnects existing cells, so everything but the changed nets' wires stays: the logic (a moved
# buffer is allowed), every cell in its place, the base layers with fill, the clock tree, the ports, pins,
# pin order and outline. The seven changed nets had and have wires on M1 to M5, so M1, V1, M2, V2, M3, V3,
# M4, V4 and M5 may change. layers lists the others, which must stay as they are.
[frozen]
start = "build/flow/8_eco.odb"
keep = ["ports", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.1 is a metal-only ECO on release 1.0's final database: cells are only reconnected"

# GOALS
# m_axis_tready's own setup (at least +50 ps at SS) has no figure in the sign-off run. make eco-paths
# measures it on the ECO's extraction and fails below 50 ps.

# The block's setup WNS at SS may fall no lower than release 1.0's worst path that does not start at
# m_axis_tready, 97.0 ps in func and bist on release 1.0's extraction (make eco-paths): the ECO may take no
# margin from the rest of the block.
[[goal]]
figure = "setup_slack_ns"
min = 0.0970

# Hold is met at FF in every mode.
[[goal]]
figure = "hold_slack_ns"
min = 0.0

# No more nets rerouted than the change needs: the seven nets whose pins the reconnections change
# (eco/tready_edits.tcl).
[[goal]]
figure = "nets_rerouted"
max = 7

# FAULTS
# The project's own checks of the ECO's netlist and layout, each given a bad input

[[fault]]
name = "scan_in_crossed"
build = '''python3 -c 'import re,sys; p="build/eco/views/pukaki_ans.v"; t=open(p).read(); t,n=re.subn(r"\(scan_in\[3\]\)", "(scan_in[4])", t); open(p,"w").write(t); sys.exit(n != 1)' '''
command = "make gate-scan GATE=build/gate_fault NETLIST=build/eco/views/pukaki_ans.v CHAINS=build/eco/views/pukaki_ans.chains.txt"
says = "RESULT FAIL"
needs = ["build/eco/views/pukaki_ans.v", "build/eco/views/pukaki_ans.chains.txt"]

[[fault]]
name = "macro_read_bit_low"
build = '''python3 -c 'import re,sys; p="build/eco/views/pukaki_ans.v"; t=open(p).read(); t,n=re.subn(r"(\.\w+\().gb_rdata\[3\]\[0\] \)", "\\g<1>1\x27b0)", t); open(p,"w").write(t); sys.exit(n == 0)' '''
command = "make gate-bist GATE=build/gate_fault NETLIST=build/eco/views/pukaki_ans.v"
says = "RESULT FAIL"
needs = ["build/eco/views/pukaki_ans.v"]

[[fault]]
name = "reset_port_cut"
build = '''python3 -c 'import re,sys; p="build/eco/views/pukaki_ans.v"; t=open(p).read(); t,n=re.subn(r"\(rst_n\)", "(1\x27b1)", t); open(p,"w").write(t); sys.exit(n != 1)' '''
command = "make gate-reset GATE=build/gate_fault NETLIST=build/eco/views/pukaki_ans.v"
says = "RESULT FAIL"
needs = ["build/eco/views/pukaki_ans.v"]

[[fault]]
name = "chain_order_swapped"
build = '''python3 -c 'import sys; p="build/eco/9_tready.chains.txt"; lines=open(p).read().split("\n"); h=lines.index(next(l for l in lines if l.startswith("chain 3 "))); a,b=lines[h+11].split(),lines[h+12].split(); lines[h+11]=lines[h+11].replace(a[1],b[1]); lines[h+12]=lines[h+12].replace(b[1],a[1]); open(p,"w").write("\n".join(lines))' '''
command = "ODB=build/eco/9_tready.odb CHAINS=build/eco/9_tready.chains.txt ITEMS=chain_description THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl"
says = "differs from the traced chains"
needs = ["build/eco/9_tready.odb", "build/eco/9_tready.spef", "build/eco/9_tready.chains.txt"]

[[fault]]
name = "abstract_pin_moved"
build = '''python3 -c 'import re,sys; p="build/eco/views/pukaki_ans.lef"; t=open(p).read(); t,n=re.subn(r"(PIN m_axis_tready\n(?:.*\n)*?\s+RECT )(\S+)", lambda m: m.group(1) + "%g" % (float(m.group(2)) + 0.1), t, count=1); open(p,"w").write(t); sys.exit(n != 1)' '''
command = "make eco-lef"
says = "FAIL   lef"
needs = ["build/flow/views/pukaki_ans.lef", "build/eco/views/pukaki_ans.lef"]
