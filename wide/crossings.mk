# Nets and bits that cross each SRAM stack, by unit, on the routed block

WIDE_CROSSINGS_DEF ?= $(WIDE_FINAL)/inanga_hdn.def
WIDE_CROSSINGS = python3 wide/crossings.py --def $(1) $(addprefix --lef ,$(WIDE_LEFS)) --macro fakeram7_256x256 \
	--srams 8 --stacks 4 --out $(2)

.PHONY: wide-crossings test-wide-crossings

wide-crossings:
	@mkdir -p $(WIDE_CHECKS)
	@$(call WIDE_CROSSINGS,$(WIDE_CROSSINGS_DEF),$(WIDE_CHECKS)/crossings.tsv)

# The count must fail on the routed DEF cut off halfway through its nets, and on one with SRAM 3 taken out of
# its components and its nets, rather than count what is left
WIDE_BAD_CROSSINGS = $(WIDE_CHECKS)/bad_crossings
test-wide-crossings:
	@mkdir -p $(WIDE_BAD_CROSSINGS)
	@test -s $(WIDE_CROSSINGS_DEF) || { echo "no DEF $(WIDE_CROSSINGS_DEF)"; exit 1; }
	@lines=$$(wc -l < $(WIDE_CROSSINGS_DEF)); nets=$$(grep -n '^NETS ' $(WIDE_CROSSINGS_DEF) | cut -d: -f1); \
		head -n $$(( (nets + lines) / 2 )) $(WIDE_CROSSINGS_DEF) > $(WIDE_BAD_CROSSINGS)/short.def
	@awk '/^COMPONENTS / { $$2 = $$2 - 1 } /^ *- u_line_buffer\.u_sram_3\.u_ram / { next } 1' $(WIDE_CROSSINGS_DEF) \
		| sed 's/ ( u_line_buffer\.u_sram_3\.u_ram [^ ]* )//g' > $(WIDE_BAD_CROSSINGS)/no_sram.def
	@failed=; \
	for case in "short:cut short" "no_sram:7 SRAMs fakeram7_256x256 placed, 8 expected"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if $(call WIDE_CROSSINGS,$(WIDE_BAD_CROSSINGS)/$$name.def,$(WIDE_BAD_CROSSINGS)/$$name.tsv) \
			> $(WIDE_BAD_CROSSINGS)/$$name.log 2>&1; then \
			echo "$$name: the count passed a bad DEF"; failed=1; \
		elif grep -q "^CROSSINGS FAIL: .*$$reason" $(WIDE_BAD_CROSSINGS)/$$name.log; then \
			echo "$$name: $$(tail -1 $(WIDE_BAD_CROSSINGS)/$$name.log)"; \
		else \
			echo "$$name: the count failed for another reason"; tail -3 $(WIDE_BAD_CROSSINGS)/$$name.log; failed=1; \
		fi; \
	done; \
	rm -f $(WIDE_BAD_CROSSINGS)/*.def; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "the count failed on both bad DEFs, as it must"
