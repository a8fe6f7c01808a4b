# these targets read the built levels and their sign-off runs as they stand and rebuild
# nothing, so that a hand-off never starts hours of work, and a missing input stops them
HANDOFF ?= build/handoff
TILE_FINAL ?= $(TILE)
# RUN names the run in runs/ that built the levels; make release needs it
RUN ?=
HANDOFF_SCRIPT = python3 scripts/handoff.py --jobs $(THREADS) --run "$(RUN)"
TILE_SDC = sdc.func=$(TILE_FUNC_SDC) sdc.shift=constraints/bcu_tile_shift.sdc
TOP_SDC = sdc.func=$(TOP_FUNC_SDC) sdc.shift=constraints/bcu_top_shift.sdc

.PHONY: handoff handoff-base handoff-rne

handoff: handoff-base handoff-rne

handoff-base:
	$(HANDOFF_SCRIPT) --out $(HANDOFF)/$(if $(GRADE),$(GRADE),base) \
	  --level $(TILE_LEVEL) cell=bcu_tile views=$(TILE_FINAL) signoff=$(TILE_SO) $(TILE_SDC) \
	  --level $(TOP_LEVEL) cell=bcu_top views=$(TOP_FINAL) signoff=$(TOP_SO) $(TOP_SDC) blocks=$(TILE_FINAL)/bcu_tile_CORNER.lib

# the revision's levels keep the base cell names, so that the top links the revised tile unchanged
handoff-rne:
	$(HANDOFF_SCRIPT) --out $(HANDOFF)/rne$(GRADE_SUFFIX) \
	  --level $(TILE_RNE_LEVEL) cell=bcu_tile views=$(TILE_RNE) signoff=$(TILE_RNE_SO) $(TILE_SDC) \
	  --level $(TOP_RNE_LEVEL) cell=bcu_top views=$(TOP_RNE) signoff=$(TOP_RNE_SO) $(TOP_SDC) blocks=$(TILE_RNE)/bcu_tile_CORNER.lib
