# LAYOUT CHECKS
# The project's own checks of a checkpoint, beside the sign-off run. The defaults let the file run alone
# with make -f as well as included after flow/flow.mk.
FLOW ?= build/flow
OPENROAD ?= openroad
PYTHON ?= /usr/bin/python3
CHECKPOINT ?= 8_eco
IR_RESULTS ?= build/signoff/pukaki_ans/ir
LAYOUT_REPORTS := $(FLOW)/reports/layout_checks
CHECK_LAYOUT = THREADS=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl

.PHONY: check-layout

# Setup-like figures at SS and hold-like ones at FF, one corner a session. Every part runs, and the target
# fails at the end if any part failed.
check-layout:
	@mkdir -p $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_REPORTS)/$(CHECKPOINT)_SS.txt $(LAYOUT_REPORTS)/$(CHECKPOINT)_FF.txt $(LAYOUT_REPORTS)/ir_arm.txt
	@status=0; \
	CHECKPOINT=$(CHECKPOINT) CORNER=SS $(CHECK_LAYOUT) > $(LAYOUT_REPORTS)/$(CHECKPOINT)_SS.log 2>&1 & slow=$$!; \
	CHECKPOINT=$(CHECKPOINT) CORNER=FF ITEMS="clocks ports" $(CHECK_LAYOUT) > $(LAYOUT_REPORTS)/$(CHECKPOINT)_FF.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	for corner in SS FF; do \
		cat $(LAYOUT_REPORTS)/$(CHECKPOINT)_$$corner.txt 2>/dev/null || { echo "FAIL   session      no report at $$corner: see $(LAYOUT_REPORTS)/$(CHECKPOINT)_$$corner.log"; status=1; }; \
	done; \
	$(PYTHON) scripts/ir_arm.py $(IR_RESULTS) --def $(FLOW)/$(CHECKPOINT).def > $(LAYOUT_REPORTS)/ir_arm.txt 2>&1 || status=1; \
	cat $(LAYOUT_REPORTS)/ir_arm.txt; \
	if [ $$status -ne 0 ]; then echo "layout checks of $(CHECKPOINT) failed"; exit 1; fi
