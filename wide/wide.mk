# The wide-memory derivative: release 3.1's function with the line buffer in eight 256 x 256 SRAMs. Its RTL is
# the low-power derivative's copy with the new units of wide/rtl/ in place of the line buffer and its SRAM
# wrapper, and wide/rtl.patch on the units that change. Its bench is the locked bench with wide/bench.patch,
# which only adds lines.

WIDE_DIR := build/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("wide/design.json"))["files"]))')

.PHONY: wide-src

# Patched copy of the low-power derivative's RTL and bench, replaced only if it differs
wide-src: lp-src
	@mkdir -p $(WIDE_SRC) && fresh=$$(mktemp -d $(WIDE_DIR)/src.XXXXXX) && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $$fresh/ \
		&& rm $$fresh/rtl/hdn_line_buffer.sv $$fresh/rtl/hdn_sram.sv \
		&& cp wide/rtl/*.sv $$fresh/rtl/ \
		&& if [ -s wide/rtl.patch ]; then patch -p1 -s -d $$fresh < wide/rtl.patch; fi \
		&& if [ -s wide/bench.patch ]; then patch -p1 -F0 -s -d $$fresh < wide/bench.patch; fi \
		&& if diff -r -q $$fresh $(WIDE_SRC) > /dev/null 2>&1; then rm -rf $$fresh; \
		else rm -rf $(WIDE_SRC) && mv $$fresh $(WIDE_SRC); fi

-include $(filter-out wide/wide.mk,$(wildcard wide/*.mk))

# Four-state run of the derivative's RTL, with the line buffer's checks bound in
.PHONY: wide-fourstate
wide-fourstate: private SOURCES = wide/tb/fakeram7_256x256.sv $(WIDE_SOURCES) $(WIDE_CHECK_FILES)
wide-fourstate: wide-src
	$(FOURSTATE_CMD)
