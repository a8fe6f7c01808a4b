# these targets read the built levels and their sign-off runs as they stand and rebuild
# nothing, so that a hand-off never starts hours of work, and a missing input stops them
HANDOFF ?= build/handoff
TILE_FINAL ?= build/bcu_tile
TILE_RNE_SO ?= build/so_tile_rne_full
TOP_RNE ?= build/bcu_top_rne
TOP_RNE_SO ?= build/so_top_rne_full
# RUN names the run in runs/ that built the levels; make release needs it
RUN ?=
HANDOFF_SCRIPT = python3 scripts/handoff.py --jobs $(THREADS) --run "$(RUN)"
TILE_SDC = sdc.func=constraints/bcu_tile_func.sdc sdc.shift=constraints/bcu_tile_shift.sdc
TOP_SDC = sdc.func=constraints/bcu_top_func.sdc sdc.shift=constraints/bcu_top_shift.sdc

.PHONY: handoff handoff-base handoff-rne

handoff: handoff-base handoff-rne

handoff-base:
	$(HANDOFF_SCRIPT) --out $(HANDOFF)/base \
	  --level bcu_tile cell=bcu_tile views=$(TILE_FINAL) signoff=$(TILE_SO) $(TILE_SDC) \
	  --level bcu_top cell=bcu_top views=$(TOP_FINAL) signoff=$(TOP_SO) $(TOP_SDC) blocks=$(TILE_FINAL)/bcu_tile_CORNER.lib

# the revision's levels keep the base cell names, so that the top links the revised tile unchanged
handoff-rne:
	$(HANDOFF_SCRIPT) --out $(HANDOFF)/rne \
	  --level bcu_tile_rne cell=bcu_tile views=$(TILE_RNE) signoff=$(TILE_RNE_SO) $(TILE_SDC) \
	  --level bcu_top_rne cell=bcu_top views=$(TOP_RNE) signoff=$(TOP_RNE_SO) $(TOP_SDC) blocks=$(TILE_RNE)/bcu_tile_CORNER.lib
