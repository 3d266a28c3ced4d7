# GATE-LEVEL SIMULATION

NETLIST ?= build/flow/views/pukaki_ans.v
CHAINS ?= build/flow/views/pukaki_ans.chains.txt
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

# Bad inputs, to see each check fail
SCAN_ALTER ?=        # CHAIN:longer, CHAIN:shorter or CHAIN:parity
BIST_FAULT ?=        # a macro instance, such as u_gb3
RESET_SKIP ?=        # rst_n, presetn or trst_n, never asserted
RESET_X ?=           # a control output forced to X, such as irq

GATE ?= build/gate
GATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v \
	tb/models/fakeregfile_128x64.v

.PHONY: gate gate-scan gate-bist gate-reset

gate: gate-scan gate-bist gate-reset

$(GATE)/cells.v: scripts/gate/cells.py $(wildcard $(GATE_KIT)/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(GATE)
	$(PYTHON) scripts/gate/cells.py --kit $(GATE_KIT) --out $@

# The netlist is not a prerequisite, so that these targets never start the flow to make one.
gate_netlist = test -f $(NETLIST) || { echo "$@: netlist $(NETLIST) is missing"; exit 1; }

gate_compile = $(IVERILOG) -g2012 -s $(1)_tb -o $(GATE)/$(1).vvp scripts/gate/$(1)_tb.sv $(GATE)/cells.v \
	$(GATE_MODELS) $(NETLIST) > $(GATE)/$(1)_compile.log 2>&1 || { cat $(GATE)/$(1)_compile.log; exit 1; }

# Pass only with a zero exit from vvp and the testbench's own PASS line.
gate_run = start=$$(date +%s); \
	{ $(VVP) -n $(GATE)/$(1).vvp $(2); echo "vvp exit $$?"; } 2>&1 | tee $(GATE)/$(1).log; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	grep -qx 'vvp exit 0' $(GATE)/$(1).log && grep -qx 'RESULT PASS' $(GATE)/$(1).log

gate-scan: $(GATE)/cells.v
	@$(gate_netlist)
	@test -f $(CHAINS) || { echo "$@: chain description $(CHAINS) is missing"; exit 1; }
	$(PYTHON) scripts/gate/chains.py $(CHAINS) --netlist $(NETLIST) --out $(GATE)/scan_chains.txt \
		$(if $(SCAN_ALTER),--alter $(SCAN_ALTER))
	@$(call gate_compile,scan)
	@$(call gate_run,scan,+chains=$(GATE)/scan_chains.txt)

gate-bist: $(GATE)/cells.v
	@$(gate_netlist)
	@$(call gate_compile,bist)
	@$(call gate_run,bist,$(if $(BIST_FAULT),+fault_macro=$(BIST_FAULT)))

gate-reset: $(GATE)/cells.v
	@$(gate_netlist)
	@$(call gate_compile,reset)
	@$(call gate_run,reset,$(if $(RESET_SKIP),+skip_reset=$(RESET_SKIP)) $(if $(RESET_X),+force_x=$(RESET_X)))
