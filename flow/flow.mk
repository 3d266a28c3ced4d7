# PHYSICAL FLOW
# Each stage reads the previous checkpoint and writes its own under build/flow. A stage runs again when the
# hash of its inputs changes, whatever their dates: its .inputs file is rewritten only when the hash differs.

FLOW := build/flow
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_THREADS := $(shell t=$${THREADS:-8}; [ $$t -gt 8 ] && t=8; echo $$t)
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/checks.tcl
# Each stage's time and its largest process's peak memory go to times.txt.
PEAK = /usr/bin/time -a -f %M -o $(FLOW)/logs/$(@F).peak_kb
RUN_OPENROAD = THREADS=$(FLOW_THREADS) $(PEAK) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
TIMED = start=$$(date +%s); rm -f $(FLOW)/logs/$(@F).peak_kb; \
	trap 'echo "$@ $$(( $$(date +%s) - start )) s $$(sort -n $(FLOW)/logs/$(@F).peak_kb 2>/dev/null | tail -1) KB" >> $(FLOW)/times.txt' EXIT;

.PHONY: synth scan floorplan pdn place congestion check-floorplan FORCE

synth: $(FLOW)/1_synth.v
scan: $(FLOW)/1_scan.odb
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/2_pdn.odb
place: $(FLOW)/3_place.odb $(FLOW)/reports/place_func.txt $(FLOW)/reports/place_bist.txt

# Stamp of a stage's inputs: the content of each file and the tool's version.
define stamp
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	@{ $(1); sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.inputs: $(sort $(wildcard rtl/*.v)) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,$(YOSYS) -V)

$(FLOW)/scan.inputs: $(FLOW)/1_synth.v flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/floorplan.inputs: $(FLOW)/1_scan.odb flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/pdn.inputs: $(FLOW)/2_floorplan.odb flow/pdn.tcl flow/check_grid.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/place.inputs: $(FLOW)/2_pdn.odb flow/place.tcl flow/image.py scripts/scan_reach.py scripts/scan_chains.tcl $(wildcard constraints/*.sdc) $(FLOW_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/timing.inputs: $(FLOW)/3_place.odb flow/report_timing.tcl $(wildcard constraints/*.sdc) $(FLOW_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

# SYNTHESIS
# The cell count by unit comes from a second, hierarchical run beside the flat one.
$(FLOW)/1_synth.v: $(FLOW)/synth.inputs
	@$(TIMED) \
	$(PEAK) $(YOSYS) -q -c flow/synth.tcl -l $(FLOW)/logs/synth.log > /dev/null & flat=$$!; \
	BY_UNIT=1 $(PEAK) $(YOSYS) -q -c flow/synth.tcl -l $(FLOW)/logs/synth_by_unit.log > /dev/null & units=$$!; \
	wait $$flat && wait $$units || { rm -f $@; echo "synthesis failed: see $(FLOW)/logs"; exit 1; }
	@cat $(FLOW)/cells_by_unit.txt

$(FLOW)/1_scan.odb: $(FLOW)/scan.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/scan.tcl > $(FLOW)/logs/scan.log 2>&1 || { rm -f $@; echo "scan failed: see $(FLOW)/logs/scan.log"; exit 1; }
	@grep SCAN: $(FLOW)/logs/scan.log

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/floorplan.tcl > $(FLOW)/logs/floorplan.log 2>&1 || { rm -f $@; echo "floorplan failed: see $(FLOW)/logs/floorplan.log"; exit 1; }
	@grep FLOORPLAN: $(FLOW)/logs/floorplan.log

# The grid's connectivity check takes two minutes a net, so the nets are checked side by side.
$(FLOW)/2_pdn.odb: $(FLOW)/pdn.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/pdn.tcl > $(FLOW)/logs/pdn.log 2>&1 || { rm -f $@; echo "pdn failed: see $(FLOW)/logs/pdn.log"; exit 1; }; \
	NET=VDD THREADS=1 $(OPENROAD) -no_init -no_splash -exit flow/check_grid.tcl > $(FLOW)/logs/grid_VDD.log 2>&1 & vdd=$$!; \
	NET=VSS THREADS=1 $(OPENROAD) -no_init -no_splash -exit flow/check_grid.tcl > $(FLOW)/logs/grid_VSS.log 2>&1 & vss=$$!; \
	wait $$vdd && wait $$vss || { rm -f $@; echo "supply grid open: see $(FLOW)/logs/grid_*.log"; exit 1; }
	@grep PDN: $(FLOW)/logs/pdn.log

$(FLOW)/3_place.odb: $(FLOW)/place.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/place.tcl > $(FLOW)/logs/place.log 2>&1 || { rm -f $@; echo "place failed: see $(FLOW)/logs/place.log"; exit 1; }

# Both modes are timed at the slow corner in sessions of their own.
$(FLOW)/reports/place_func.txt $(FLOW)/reports/place_bist.txt &: $(FLOW)/timing.inputs
	@rm -f $(FLOW)/reports/place_func.txt $(FLOW)/reports/place_bist.txt
	@$(TIMED) \
	MODE=func THREADS=4 $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl > $(FLOW)/logs/timing_func.log 2>&1 & func=$$!; \
	MODE=bist THREADS=4 $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl > $(FLOW)/logs/timing_bist.log 2>&1 & bist=$$!; \
	wait $$func && wait $$bist || { rm -f $(FLOW)/reports/place_func.txt $(FLOW)/reports/place_bist.txt; echo "timing failed: see $(FLOW)/logs"; exit 1; }
	@grep -h -e mode -e wns -e tns $(FLOW)/reports/place_func.txt $(FLOW)/reports/place_bist.txt

# A global route of the placed block, for its congestion report only.
congestion: $(FLOW)/3_place.odb
	@$(TIMED) $(RUN_OPENROAD) flow/congestion.tcl > $(FLOW)/logs/congestion.log 2>&1 || { echo "congestion failed: see $(FLOW)/logs/congestion.log"; exit 1; }
	@grep -A12 "Final congestion report" $(FLOW)/logs/congestion.log

# The check must also be seen to fail: the same database with u_gb0 turned by 180 degrees is refused.
check-floorplan: $(FLOW)/3_place.odb
	@PLACED=$(FLOW)/3_place.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -v '^\[INFO' $(FLOW)/logs/check_floorplan.log; exit $$status
	@if PLACED=$(FLOW)/3_place.odb ROTATE=u_gb0 $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan_rotated.log 2>&1; \
	then echo "check_floorplan accepted a rotated macro"; exit 1; \
	else echo "rotated u_gb0 refused as expected:"; grep '^FAIL' $(FLOW)/logs/check_floorplan_rotated.log; fi
