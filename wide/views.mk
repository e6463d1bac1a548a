# Hand-off views and whole sign-off of the wide-memory derivative

WIDE_VIEWS := $(WIDE_DIR)/views
WIDE_VIEWS_CHECK := $(WIDE_DIR)/views_check
WIDE_VIEWS_MACRO := fakeram7_256x256

.PHONY: wide-views wide-check-views test-wide-check-views wide-signoff

# Views of the routed block with its list of spares, read back and proved as for the low-power derivative
wide-views: wide-finish
	@rm -rf $(WIDE_VIEWS) && mkdir -p $(WIDE_VIEWS)
	cp $(addprefix $(WIDE_FINAL)/,$(VIEWS_FILES)) $(WIDE_VIEWS)/
	cd $(WIDE_TREE) && $(call VIEW_SDC_CMD,func,$(abspath $(WIDE_VIEWS))/inanga_hdn_func.sdc)
	cd $(WIDE_TREE) && $(call VIEW_SDC_CMD,shift,$(abspath $(WIDE_VIEWS))/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(WIDE_FINAL)/scan_chains.tsv $(WIDE_FINAL)/scan_chains.txt \
		$(WIDE_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory wide-check-spares
	cp $(WIDE_FINAL)/inanga_hdn_spares.tsv $(WIDE_VIEWS)/
	@$(MAKE) --no-print-directory wide-check-views
	cp $(WIDE_CHECKS)/spares.log $(WIDE_VIEWS_CHECK)/
	@$(MAKE) --no-print-directory -o wide-finish wide-equivalence
	tclsh flow/views_manifest.tcl $(WIDE_VIEWS) $(WIDE_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules wide-views wide-equivalence "the derivative's RTL" wide-check-spares

# The read-back checks run in the derivative's tree, whose tool layer names the 256 x 256 SRAM's timing view.
# The GDS check is told that SRAM's name, since it fails on any empty cell but the macros named.
wide-check-views:
	$(WIDE_MAKE) check-views VIEWS_DIR=$(abspath $(WIDE_VIEWS)) VIEWS_CHECK_DIR=$(abspath $(WIDE_VIEWS_CHECK)) \
		VIEWS_MACROS=$(WIDE_VIEWS_MACRO)

# The checks must fail on the derivative's views when they are told the 2048 x 39 SRAM's name
WIDE_BAD_VIEWS_CHECK := $(WIDE_DIR)/views_check_bad
test-wide-check-views:
	@rm -rf $(WIDE_BAD_VIEWS_CHECK)
	@if $(MAKE) --no-print-directory wide-check-views WIDE_VIEWS_CHECK=$(WIDE_BAD_VIEWS_CHECK) \
		WIDE_VIEWS_MACRO=fakeram7_2048x39 > $(WIDE_DIR)/views_check_bad.log 2>&1; then \
		echo "check-views passed the views with the 2048 x 39 SRAM named"; exit 1; \
	elif grep -q '^FAIL macro/fakeram7_2048x39' $(WIDE_BAD_VIEWS_CHECK)/gds.log; then \
		grep -h '^FAIL\|^check_views_gds' $(WIDE_BAD_VIEWS_CHECK)/gds.log | cut -c1-160; \
		echo "check-views failed the views with the 2048 x 39 SRAM named, as it must"; \
	else \
		tail -5 $(WIDE_DIR)/views_check_bad.log; echo "check-views failed for another reason"; exit 1; \
	fi

# Whole sign-off of the derivative, into its own folder
WIDE_SIGNOFF_OUT := build/signoff_wide
wide-signoff: wide-finish
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_wide.toml --out $(WIDE_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(WIDE_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(WIDE_FLOW)/signoff.log; exit $$status
