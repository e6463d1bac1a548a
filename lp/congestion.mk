# Congestion map of a global routing database: tracks used over capacity in every gcell, M2 to M7 summed and on
# the worst layer, with the SRAMs masked, and the share of crowded gcells in the band, each channel and the rest.
# Release 3.0: make lp-congestion CONGESTION_DB=build/compact/flow/7_global_route.odb CONGESTION_PNG=FILE.png

KLAYOUT ?= klayout
CONGESTION_DB ?= $(LP_FLOW)/7_global_route.odb
CONGESTION_PNG ?= $(LP_CHECKS)/congestion.png
CONGESTION_LABEL ?= $(CONGESTION_DB)
CONGESTION_BASE = $(basename $(CONGESTION_PNG))

# The grid is read in the layout tool, since only it reads the flow's database; the map is drawn by KLayout
.PHONY: lp-congestion
lp-congestion: private THREADS = 1
lp-congestion:
	@mkdir -p $(dir $(CONGESTION_PNG))
	@test -f $(CONGESTION_DB) || { echo "no database $(CONGESTION_DB)"; exit 1; }
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_GRID=$(abspath $(CONGESTION_BASE))_grid.tsv $(PNR_CMD) \
		lp/congestion_grid.tcl > $(CONGESTION_BASE)_grid.log 2>&1 || { tail -5 $(CONGESTION_BASE)_grid.log; exit 1; }
	CONGESTION_GRID=$(CONGESTION_BASE)_grid.tsv CONGESTION_PNG=$(CONGESTION_PNG) \
		CONGESTION_WORST=$(CONGESTION_BASE)_worst.png CONGESTION_SHARES=$(CONGESTION_BASE)_shares.tsv \
		CONGESTION_LABEL='$(CONGESTION_LABEL)' QT_QPA_PLATFORM=offscreen \
		$(KLAYOUT) -z -nc -rx -r lp/congestion_map.py > $(CONGESTION_BASE).log 2>&1; status=$$?; \
		cat $(CONGESTION_BASE).log; \
		if [ $$status -ne 0 ] || [ ! -s $(CONGESTION_PNG) ] || [ ! -s $(CONGESTION_BASE)_worst.png ]; then exit 1; fi
