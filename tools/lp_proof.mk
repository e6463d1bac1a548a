# Proof that the low-power line buffer drives its outputs and every SRAM pin but the clock as 1.3 does. Needs
# EQ_LIBS from tools.mk, ECO3_SRC from eco3/eco3.mk and LP_SRC from lp/lp.mk. Only exit 0 passes; no answer
# fails.

LP_PROOF_DIR := build/lp/proof
LP_PROOF_THREADS := 4
LP_PROOF_BAD_PATCH := tests/faults/lp_sram_write_crossed.patch
LP_PROOF_CMD = LIBS="$(EQ_LIBS)" sh tools/lp_proof.sh $(ECO3_SRC)/rtl $(1) $(2) $(LP_PROOF_THREADS) \
	> $(2).log 2>&1; status=$$?; cat $(2).log

.PHONY: lp-proof test-lp-proof

lp-proof: lp-src
	@mkdir -p $(LP_PROOF_DIR)
	@$(call LP_PROOF_CMD,$(LP_SRC)/rtl,$(LP_PROOF_DIR)/lp); \
		if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT.*boxes, compared at their pins alone: 9' $(LP_PROOF_DIR)/lp.log; then \
			echo "LP PROOF PASS: hdn_line_buffer equals 1.3 from reset at every output and every SRAM pin but clk"; \
		else \
			echo "LP PROOF FAIL: hdn_line_buffer not proved equal to 1.3 (exit $$status)"; exit 1; \
		fi

# The proof must find the crossed write enable at SRAM 4's pin (exit 1), not merely give up
test-lp-proof: lp-src
	@rm -rf $(LP_PROOF_DIR)/bad_src && mkdir -p $(LP_PROOF_DIR)/bad_src && cp -r $(LP_SRC)/rtl $(LP_PROOF_DIR)/bad_src/ \
		&& patch -p1 -s -d $(LP_PROOF_DIR)/bad_src < $(LP_PROOF_BAD_PATCH)
	@$(call LP_PROOF_CMD,$(LP_PROOF_DIR)/bad_src/rtl,$(LP_PROOF_DIR)/bad); \
		if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(LP_PROOF_DIR)/bad.log \
			&& grep -q 'points that differ.*u_sram_1_1\.u_ram\.we_in' $(LP_PROOF_DIR)/bad.log; then \
			echo "LP PROOF TEST PASS: the proof fails the copy with SRAM 4's write enable crossed, at u_sram_1_1.u_ram.we_in"; \
		else \
			echo "LP PROOF TEST FAIL: the proof did not find the crossed write enable (exit $$status)"; exit 1; \
		fi
