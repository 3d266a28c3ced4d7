# BACK END
# Read after flow/flow.mk, whose stamps, run commands and checkpoint folder it shares. Each stage reads the
# previous checkpoint; the ECO round's database is the one handed off.

BACKEND_COMMON := $(FLOW_COMMON) scripts/scan_chains.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture bist
VIEW_FILES := $(FLOW)/views/pukaki_ans.gds $(FLOW)/views/pukaki_ans.lef $(FLOW)/views/pukaki_ans.v \
	$(FLOW)/views/pukaki_ans.chains.txt \
	$(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/pukaki_ans_$(corner).lib $(FLOW)/views/pukaki_ans_$(corner)_min.lib \
		$(FLOW)/views/pukaki_ans_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(FLOW)/views/pukaki_ans_$(mode).sdc)

.PHONY: stitch cts global-route detail-route route finish eco views check-views final picture

cts: $(FLOW)/4_cts.odb
stitch: $(FLOW)/5_stitch.odb
global-route: $(FLOW)/6_grt.odb
detail-route: $(FLOW)/6_detail.odb
route: $(FLOW)/6_route.odb
finish: $(FLOW)/7_final.odb
eco: $(FLOW)/8_eco.odb
views: $(VIEW_FILES)
final: eco

$(FLOW)/cts.inputs: $(FLOW)/3_place.odb flow/cts.tcl flow/hold.tcl $(BACKEND_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/stitch.inputs: $(FLOW)/4_cts.odb flow/stitch.tcl flow/hold.tcl scripts/scan_chains.py scripts/scan_reach.py $(BACKEND_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(OPENROAD) -version; python3 --version)

$(FLOW)/grt.inputs: $(FLOW)/5_stitch.odb flow/global_route.tcl flow/hold.tcl $(BACKEND_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/detail.inputs: $(FLOW)/6_grt.odb flow/detail_route.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/route.inputs: $(FLOW)/6_detail.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version)

$(FLOW)/finish.inputs: $(FLOW)/6_route.odb flow/finish.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,$(OPENROAD) -version; klayout -v)

# The scripts that route the ECO stage's changed nets alone
ECO_ROUTE_SCRIPTS := eco/route_rounds.tcl eco/route_nets.tcl eco/route_check.tcl eco/route_markers.py eco/def_wires.py

$(FLOW)/eco.inputs: $(FLOW)/7_final.odb $(FLOW)/7_final.spef flow/eco.tcl flow/layout_image.py flow/hold.tcl \
		$(ECO_ROUTE_SCRIPTS) \
		$(BACKEND_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(OPENROAD) -version; klayout -v; python3 --version)

$(FLOW)/views.inputs: $(FLOW)/8_eco.odb $(FLOW)/8_eco.spef $(FLOW)/8_eco.gds flow/views.tcl $(BACKEND_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(OPENROAD) -version)

# Slack of every mode at both corners, in sessions of their own
define mode_timing
	@jobs=""; \
	for mode in $(VIEW_MODES); do \
		VIEW=timing MODE=$$mode CHECKPOINT=$(1) THREADS=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/views.tcl \
			> $(FLOW)/logs/timing_$(1)_$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || { echo "timing of $(1) failed: see $(FLOW)/logs/timing_$(1)_*.log"; exit 1; }; done
	@for mode in $(VIEW_MODES); do head -5 $(FLOW)/reports/$(1)_$$mode.txt; done
endef

# STAGES
# The chains are ordered by the built tree, so the tree comes first.
$(FLOW)/4_cts.odb: $(FLOW)/cts.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/cts.tcl > $(FLOW)/logs/cts.log 2>&1 || { rm -f $@; echo "cts failed: see $(FLOW)/logs/cts.log"; exit 1; }
	@grep -e "^cts: func" -e "^cts: register skew" $(FLOW)/logs/cts.log

$(FLOW)/5_stitch.odb: $(FLOW)/stitch.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/stitch.tcl > $(FLOW)/logs/stitch.log 2>&1 || { rm -f $@; echo "stitch failed: see $(FLOW)/logs/stitch.log"; exit 1; }
	@grep -e "^stitch: func" -e "^stitch: hold buffers" -e "^stitch: register skew" $(FLOW)/logs/stitch.log
	$(call mode_timing,5_stitch)

$(FLOW)/6_grt.odb: $(FLOW)/grt.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/global_route.tcl > $(FLOW)/logs/global_route.log 2>&1 || { rm -f $@; echo "global route failed: see $(FLOW)/logs/global_route.log"; exit 1; }
	@grep "^global_route:" $(FLOW)/logs/global_route.log

# The router is most of the run, and its memory follows the work done, not the threads: a tenth of the first
# pass held 20.5 GB on 8 threads and 21.6 GB on 14, which got there 1.8 times sooner. So it takes 14 of the
# machine's 15 cores. Its result is the same for a given thread count.
ROUTE_THREADS ?= 14
$(FLOW)/6_detail.odb: $(FLOW)/detail.inputs
	@$(TIMED) THREADS=$(ROUTE_THREADS) $(PEAK) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl > $(FLOW)/logs/detail_route.log 2>&1 || { rm -f $@; echo "detailed route failed: see $(FLOW)/logs/detail_route.log"; exit 1; }

$(FLOW)/6_route.odb: $(FLOW)/route.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/route.tcl > $(FLOW)/logs/route.log 2>&1 || { rm -f $@; echo "route failed: see $(FLOW)/logs/route.log"; exit 1; }
	$(call mode_timing,6_route)

$(FLOW)/7_final.odb $(FLOW)/7_final.spef &: $(FLOW)/finish.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/finish.tcl > $(FLOW)/logs/finish.log 2>&1 || { rm -f $(FLOW)/7_final.odb; echo "finish failed: see $(FLOW)/logs/finish.log"; exit 1; }

# The ECO stage routes only its changed nets, in scratch sessions of the flow's threads.
$(FLOW)/8_eco.odb $(FLOW)/8_eco.spef $(FLOW)/8_eco.gds &: $(FLOW)/eco.inputs
	@$(TIMED) $(RUN_OPENROAD) flow/eco.tcl > $(FLOW)/logs/eco.log 2>&1 || { rm -f $(FLOW)/8_eco.odb; echo "eco failed: see $(FLOW)/logs/eco.log"; exit 1; }
	@grep -h -e '^eco:' -e '^PASS' -e '^FAIL' $(FLOW)/logs/eco.log | cut -c1-240

# Each timing view is written in a session with one corner or one mode loaded.
# The GDS, netlist, chains and SPEF views are copies that keep their sources' times, which are older than
# views.inputs; they are touched (never created) once every view is written, or each later make would
# write the views again.
$(VIEW_FILES) &: $(FLOW)/views.inputs
	@mkdir -p $(FLOW)/views
	@$(TIMED) \
	VIEW=abstract $(RUN_OPENROAD) flow/views.tcl > $(FLOW)/logs/views_abstract.log 2>&1 && \
	for corner in $(VIEW_CORNERS); do \
		VIEW=liberty CORNER=$$corner $(RUN_OPENROAD) flow/views.tcl > $(FLOW)/logs/views_$$corner.log 2>&1 || exit 1; \
	done && \
	for mode in $(VIEW_MODES); do \
		VIEW=sdc MODE=$$mode $(RUN_OPENROAD) flow/views.tcl > $(FLOW)/logs/views_$$mode.log 2>&1 || exit 1; \
	done || { rm -f $(VIEW_FILES); echo "views failed: see $(FLOW)/logs/views_*.log"; exit 1; }
	@touch -c $(VIEW_FILES)
	$(call mode_timing,8_eco)

# Plan picture: outline, rows, macros and pin sides from the handed-off DEF
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PICTURE_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef,$(PICTURE_LEF_DIR)/fakeram7_2048x39.lef,$\
$(PICTURE_LEF_DIR)/fakeram_256x64.lef,$(PICTURE_LEF_DIR)/fakeregfile_128x64.lef
picture: $(FLOW)/8_eco_plan.png $(FLOW)/8_eco_units.png
$(FLOW)/8_eco_plan.png: $(FLOW)/8_eco.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd in_def=$(FLOW)/8_eco.def -rd lefs=$(PICTURE_LEFS) -rd image=$@

# Placement of the final database, coloured by unit, with the macros and pins
$(FLOW)/8_eco_units.png: $(FLOW)/8_eco.odb scripts/unit_picture.tcl flow/image.py
	@CHECKPOINT=8_eco $(RUN_OPENROAD) scripts/unit_picture.tcl > $(FLOW)/logs/unit_picture.log 2>&1 || \
		{ echo "unit picture failed: see $(FLOW)/logs/unit_picture.log"; exit 1; }

# Each view read back once: the LEF in OpenROAD and the GDS in KLayout against the DEF, the Liberty in
# OpenSTA against the netlist's ports and the routed block's port timing, each SDC on the final netlist,
# and the chain description against the netlist. Every part runs, and the target fails at the end if any
# part failed. It is not part of the views' recipe, so that a failed read-back leaves the views for the
# sign-off run, beside which it runs as one of the own checks.
CHECK_VIEWS = CHECKPOINT=8_eco THREADS=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_views.tcl
check-views:
	@mkdir -p $(FLOW)/reports/views
	@status=0; \
	ITEM=abstract $(CHECK_VIEWS) > $(FLOW)/logs/check_views_abstract.log 2>&1 || status=1; \
	for corner in $(VIEW_CORNERS); do \
		ITEM=liberty CORNER=$$corner $(CHECK_VIEWS) > $(FLOW)/logs/check_views_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in $(VIEW_MODES); do \
		ITEM=sdc MODE=$$mode $(CHECK_VIEWS) > $(FLOW)/logs/check_views_$$mode.log 2>&1 || status=1; \
	done; \
	$(PYTHON) scripts/check_views.py $(FLOW)/views/pukaki_ans.gds --def $(FLOW)/8_eco.def > $(FLOW)/logs/check_views_gds.log 2>&1 || status=1; \
	$(PYTHON) scripts/gate/chains.py $(FLOW)/views/pukaki_ans.chains.txt --netlist $(FLOW)/views/pukaki_ans.v \
		--out $(FLOW)/reports/views/chains.txt > $(FLOW)/logs/check_views_chains.log 2>&1 || status=1; \
	grep -h -e '^PASS' -e '^FAIL' -e '^chains:' $(FLOW)/logs/check_views_*.log; \
	if [ $$status -ne 0 ]; then echo "read-back of the views failed: see $(FLOW)/logs/check_views_*.log"; exit 1; fi
