# RELEASE 1.1: THE METAL-ONLY ECO ON RELEASE 1.0's FINAL DATABASE
# Release 1.0's stages stay as they are and build $(FLOW)/8_eco.odb as before. The ECO applies eco/tready.tcl
# to a copy of that database, as a stage with its own checkpoint, 9_tready, in a folder of its own.
# The release's scripts (views, timing, read-back and layout checks) run unchanged on the ECO from a work
# folder that holds links to the project's scripts and whose build/flow is the ECO's folder.

ECO := build/eco
ECO_WORK := $(ECO)/work
ECO_STAGE := 9_tready
ECO_CONFIG := signoff/pukaki_ans_eco.toml
ECO_VIEWS := $(ECO)/views
ECO_VIEW_FILES := $(patsubst $(FLOW)/views/%,$(ECO_VIEWS)/%,$(VIEW_FILES))
# The ECO's scripts, and the release's scripts that it runs
ECO_INPUTS := eco/tready.tcl eco/tready_edits.tcl $(ECO_ROUTE_SCRIPTS) flow/layout_image.py scripts/scan_chains.tcl \
	$(FLOW_COMMON)
IN_ECO = cd $(ECO_WORK) &&

.PHONY: eco-stage eco-views eco-timing eco-paths eco-gate eco-check-views eco-lef eco-check-layout eco-test eco-lock

eco-stage: $(ECO)/$(ECO_STAGE).odb
eco-views: $(ECO_VIEW_FILES)

# The work folder's links are absolute, since build/ may itself be a link.
$(ECO_WORK)/.links:
	@mkdir -p $(ECO_WORK)/build $(ECO)/logs $(ECO)/reports
	@for dir in flow constraints scripts eco; do ln -sfn $(CURDIR)/$$dir $(ECO_WORK)/$$dir; done
	@ln -sfn $(CURDIR)/$(ECO) $(ECO_WORK)/build/flow
	@touch $@

# Release 1.0's ECO stage writes 8_eco.def beside 8_eco.odb without naming it as a target, so the DEF is hashed here.
$(ECO)/tready.inputs: $(FLOW)/8_eco.odb $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO)
	@{ $(OPENROAD) -version; klayout -v; sha256sum $(filter-out FORCE,$^) $(FLOW)/8_eco.def; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/views.inputs: $(ECO)/$(ECO_STAGE).odb flow/views.tcl $(BACKEND_COMMON) $(CONSTRAINTS) FORCE
	@{ $(OPENROAD) -version; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# THE ECO STAGE
# Its time and peak memory go to the release's times.txt, as every stage's do.
$(ECO)/$(ECO_STAGE).odb $(ECO)/$(ECO_STAGE).spef $(ECO)/$(ECO_STAGE).gds &: $(ECO)/tready.inputs $(ECO_WORK)/.links
	@start=$$(date +%s); \
	cp $(FLOW)/8_eco.odb $(ECO)/8_eco.odb && \
	( $(IN_ECO) START_DEF=$(CURDIR)/$(FLOW)/8_eco.def THREADS=$(FLOW_THREADS) /usr/bin/time -a -f %M -o build/flow/logs/$(ECO_STAGE).peak_kb \
		$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/tready.tcl ) > $(ECO)/logs/$(ECO_STAGE).log 2>&1; \
	status=$$?; \
	echo "$(ECO)/$(ECO_STAGE).odb $$(( $$(date +%s) - start )) s $$(sort -n $(ECO)/logs/$(ECO_STAGE).peak_kb 2>/dev/null | tail -1) KB" >> $(FLOW)/times.txt; \
	if [ $$status -ne 0 ]; then rm -f $(ECO)/$(ECO_STAGE).odb; echo "eco stage failed: see $(ECO)/logs/$(ECO_STAGE).log"; exit 1; fi
	@grep -h -e '^eco:' -e '^route_nets:' -e '^route_markers:' -e '^def_wires:' -e '^PASS' -e '^FAIL' $(ECO)/logs/$(ECO_STAGE).log $(ECO)/logs/$(ECO_STAGE)_route_*.log | cut -c1-240

# HAND-OFF VIEWS
# The release's views script on the ECO's checkpoint, one corner or mode a session, then the slack of every
# mode at both corners. The abstract must equal release 1.0's, since pins and outline are frozen.
# The copied views keep their sources' times, older than views.inputs, so all are touched once written
# (as release 1.0's are); without it a second make wrote the ECO's views again.
$(ECO_VIEW_FILES) &: $(ECO)/views.inputs
	@mkdir -p $(ECO_VIEWS)
	@( $(IN_ECO) \
	VIEW=abstract CHECKPOINT=$(ECO_STAGE) $(RUN_OPENROAD) flow/views.tcl > build/flow/logs/views_abstract.log 2>&1 && \
	for corner in $(VIEW_CORNERS); do \
		VIEW=liberty CORNER=$$corner CHECKPOINT=$(ECO_STAGE) $(RUN_OPENROAD) flow/views.tcl > build/flow/logs/views_$$corner.log 2>&1 || exit 1; \
	done && \
	for mode in $(VIEW_MODES); do \
		VIEW=sdc MODE=$$mode CHECKPOINT=$(ECO_STAGE) $(RUN_OPENROAD) flow/views.tcl > build/flow/logs/views_$$mode.log 2>&1 || exit 1; \
	done ) || { rm -f $(ECO_VIEW_FILES); echo "eco views failed: see $(ECO)/logs/views_*.log"; exit 1; }
	@touch -c $(ECO_VIEW_FILES)
	@$(MAKE) --no-print-directory eco-timing

eco-timing: $(ECO_WORK)/.links
	@$(IN_ECO) jobs=""; \
	for mode in $(VIEW_MODES); do \
		VIEW=timing MODE=$$mode CHECKPOINT=$(ECO_STAGE) THREADS=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/views.tcl \
			> build/flow/logs/timing_$(ECO_STAGE)_$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || { echo "timing of $(ECO_STAGE) failed: see $(ECO)/logs/timing_$(ECO_STAGE)_*.log"; exit 1; }; done
	@for mode in $(VIEW_MODES); do head -5 $(ECO)/reports/$(ECO_STAGE)_$$mode.txt; done

# m_axis_tready's fan-out, hold cells and paths, before (release 1.0) and after (the ECO), one corner and
# mode a session, each on its own checkpoint's extraction: setup at SS in the 800 MHz modes, hold at FF in
# all four. In func, the ECO's port setup must be at least 50 ps at SS, and its port hold met at FF.
TREADY_PATHS = THREADS=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit eco/tready_paths.tcl
TREADY_CASES := SS:func SS:bist FF:func FF:shift FF:capture FF:bist
eco-paths: $(ECO_WORK)/.links
	@mkdir -p $(ECO)/reports $(ECO)/logs
	@status=0; jobs=""; \
	for case in $(TREADY_CASES); do \
		corner=$${case%%:*}; mode=$${case##*:}; name=$${corner}_$$mode; \
		CHECKPOINT=8_eco CORNER=$$corner MODE=$$mode OUT=$(ECO)/reports/tready_8_eco_$$name.txt $(TREADY_PATHS) \
			> $(ECO)/logs/tready_8_eco_$$name.log 2>&1 & jobs="$$jobs $$!"; \
		min=$$(case $$case in SS:func) echo 50;; FF:func) echo 0;; esac); \
		( $(IN_ECO) env CHECKPOINT=$(ECO_STAGE) CORNER=$$corner MODE=$$mode $${min:+MIN_SLACK=$$min} \
			OUT=build/flow/reports/tready_$(ECO_STAGE)_$$name.txt $(TREADY_PATHS) ) \
			> $(ECO)/logs/tready_$(ECO_STAGE)_$$name.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -e '^block' -e '^PASS' -e '^FAIL' $(ECO)/reports/tready_*.txt; \
	if [ $$status -ne 0 ]; then echo "eco-paths failed: see $(ECO)/logs/tready_*.log"; exit 1; fi

# OWN CHECKS OF THE ECO's DATABASE
# The same checks as release 1.0's, on the ECO's netlist, views and checkpoint.
eco-gate:
	@$(MAKE) --no-print-directory -k gate NETLIST=$(ECO_VIEWS)/pukaki_ans.v CHAINS=$(ECO_VIEWS)/pukaki_ans.chains.txt \
		GATE=$(ECO)/gate

ECO_CHECK_VIEWS = CHECKPOINT=$(ECO_STAGE) THREADS=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_views.tcl
eco-check-views: $(ECO_WORK)/.links
	@mkdir -p $(ECO)/reports/views
	@status=0; \
	( $(IN_ECO) ITEM=abstract $(ECO_CHECK_VIEWS) ) > $(ECO)/logs/check_views_abstract.log 2>&1 || status=1; \
	for corner in $(VIEW_CORNERS); do \
		( $(IN_ECO) ITEM=liberty CORNER=$$corner $(ECO_CHECK_VIEWS) ) > $(ECO)/logs/check_views_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in $(VIEW_MODES); do \
		( $(IN_ECO) ITEM=sdc MODE=$$mode $(ECO_CHECK_VIEWS) ) > $(ECO)/logs/check_views_$$mode.log 2>&1 || status=1; \
	done; \
	$(PYTHON) scripts/check_views.py $(ECO_VIEWS)/pukaki_ans.gds --def $(ECO)/$(ECO_STAGE).def > $(ECO)/logs/check_views_gds.log 2>&1 || status=1; \
	$(PYTHON) scripts/gate/chains.py $(ECO_VIEWS)/pukaki_ans.chains.txt --netlist $(ECO_VIEWS)/pukaki_ans.v \
		--out $(ECO)/reports/views/chains.txt > $(ECO)/logs/check_views_chains.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco-lef > $(ECO)/logs/check_views_lef.log 2>&1 || status=1; \
	grep -h -e '^PASS' -e '^FAIL' -e '^chains:' $(ECO)/logs/check_views_*.log; \
	if [ $$status -ne 0 ]; then echo "read-back of the ECO's views failed: see $(ECO)/logs/check_views_*.log"; exit 1; fi

# Pins and outline are frozen, so the ECO's abstract must equal release 1.0's, byte for byte.
eco-lef:
	@if diff $(FLOW)/views/pukaki_ans.lef $(ECO_VIEWS)/pukaki_ans.lef; \
	then echo "PASS   lef          $(ECO_VIEWS)/pukaki_ans.lef equals $(FLOW)/views/pukaki_ans.lef"; \
	else echo "FAIL   lef          $(ECO_VIEWS)/pukaki_ans.lef differs from $(FLOW)/views/pukaki_ans.lef (diff above)"; exit 1; fi

eco-check-layout: $(ECO_WORK)/.links
	@$(IN_ECO) CHAINS=$(CURDIR)/$(ECO)/$(ECO_STAGE).chains.txt PLACED=$(CURDIR)/$(FLOW)/3_place.odb \
		$(MAKE) --no-print-directory -f $(CURDIR)/scripts/layout_checks.mk check-layout CHECKPOINT=$(ECO_STAGE) \
		IR_RESULTS=$(CURDIR)/build/signoff/pukaki_ans_eco/ir PYTHON=$(PYTHON) OPENROAD=$(OPENROAD)

# The wiring tool on a hand-written DEF, with a bad input that it must refuse
eco-test:
	@tests/eco/run.sh

# The lock check of the ECO's configuration, which CI runs too
eco-lock:
	$(SIGNOFF) run $(ECO_CONFIG) --only lock --out build/signoff/eco_lock
