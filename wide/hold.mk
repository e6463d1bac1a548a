# Hold buffers of the wide-memory derivative's routed block by endpoint class, with their hold paths at FF

WIDE_HOLD_CLASSES := scan_input sram_input data_input other
WIDE_HOLD = cd $(WIDE_TREE) && HOLD_DB=$(1) HOLD_SPEF=$(2) HOLD_CLASSES="$(3)" HOLD_OUT=$(abspath $(4)).tsv \
	HOLD_PATHS=$(abspath $(4))_paths.tsv HOLD_LIST=$(abspath $(4))_buffers.tsv $(PNR_CMD) $(abspath wide/hold_classes.tcl) > $(abspath $(4)).log 2>&1

.PHONY: wide-hold-classes test-wide-hold-classes
wide-hold-classes: wide-tree
	@mkdir -p $(WIDE_CHECKS)
	@$(call WIDE_HOLD,build/flow/9_final.odb,build/flow/final/inanga_hdn.spef,$(WIDE_HOLD_CLASSES),$(WIDE_CHECKS)/hold_classes) \
		|| { tail -5 $(WIDE_CHECKS)/hold_classes.log; exit 1; }
	@grep -h '^HOLD CLASSES' $(WIDE_CHECKS)/hold_classes.log
	@column -t -s '	' $(WIDE_CHECKS)/hold_classes.tsv | cut -c1-150
	@column -t -s '	' $(WIDE_CHECKS)/hold_classes_paths.tsv | cut -c1-190

# The count must fail on the global placement's database, which has no hold buffer yet, on a class list without
# the SRAM inputs, and on a missing SPEF
WIDE_BAD_HOLD = $(WIDE_CHECKS)/hold_bad
test-wide-hold-classes: wide-tree
	@mkdir -p $(WIDE_BAD_HOLD)
	@$(call WIDE_HOLD,build/flow/4_global_place.odb,,$(WIDE_HOLD_CLASSES),$(WIDE_BAD_HOLD)/unbuffered) || true
	@$(call WIDE_HOLD,build/flow/9_final.odb,build/flow/final/inanga_hdn.spef,scan_input data_input other,$(WIDE_BAD_HOLD)/classes) || true
	@$(call WIDE_HOLD,build/flow/9_final.odb,build/flow/final/absent.spef,$(WIDE_HOLD_CLASSES),$(WIDE_BAD_HOLD)/spef) || true
	@status=0; \
	for case in 'unbuffered:no hold buffer' 'classes:class list' 'spef:absent.spef'; do \
		name=$${case%%:*}; message=$${case#*:}; log=$(WIDE_BAD_HOLD)/$$name.log; \
		if grep -q '^HOLD CLASSES' $$log; then \
			echo "the hold count passed the $$name input"; status=1; \
		elif grep -q "$$message" $$log; then \
			echo "$$name: $$(grep -h "$$message" $$log | head -1 | cut -c1-140)"; \
		else \
			echo "the hold count failed the $$name input for another reason"; tail -3 $$log; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the hold count failed every bad input, as it must"; fi; \
	exit $$status
