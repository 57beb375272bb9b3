SHELL := /bin/bash
ROOT := $(CURDIR)
FLOW_WORK := $(ROOT)/build/flow
TILE_RESULTS := $(FLOW_WORK)/results/asap7/llr_tile/base
TILE_CORNERS := slow typ fast
TOP_RESULTS := $(FLOW_WORK)/results/asap7/llr_top/base
THREADS ?= 8

# the platform sets DONT_USE_CELLS itself, so it is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/llr_tile/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/llr_top/config.mk

SIGNOFF = signoff run

.PHONY: all ci model model-python bench coverage mutants early floorplan-check \
        tile-synth tile-place tile tile-views tile-views-placed top-synth top-place top top-flow top-eco top-eco-timing handoff signoff \
        scan-shift reset-sim own-checks drop-sweep toggle-rates clean

all: tile top

# function

model: model-python
	model/murphi/run.sh

model-python:
	python3 -m unittest discover -s model/tests -t .
	python3 -m model.llr_model check

bench:
	$(SIGNOFF) signoff/llr_top.toml --only lock,design,bench --out build/signoff/bench_top
	$(SIGNOFF) signoff/llr_tile.toml --only lock,design,bench --out build/signoff/bench_tile

# both levels side by side, since each takes minutes
coverage:
	mkdir -p build
	$(SIGNOFF) signoff/llr_top.toml --only coverage -j 4 --out build/signoff/coverage_top > build/coverage_top.log 2>&1 & top=$$!; \
	$(SIGNOFF) signoff/llr_tile.toml --only coverage -j 4 --out build/signoff/coverage_tile > build/coverage_tile.log 2>&1 & tile=$$!; \
	wait $$top; top_status=$$?; wait $$tile; tile_status=$$?; \
	cat build/coverage_top.log build/coverage_tile.log; \
	test $$top_status -eq 0 -a $$tile_status -eq 0

mutants:
	$(SIGNOFF) signoff/llr_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants_top
	$(SIGNOFF) signoff/llr_tile.toml --only mutants -j $(THREADS) --out build/signoff/mutants_tile

# tile

tile-synth:
	$(TILE_FLOW) synth

tile-place: tile-synth
	$(TILE_FLOW) $(TILE_RESULTS)/3_3_place_gp.odb

tile:
	$(TILE_FLOW) finish
	$(MAKE) --no-print-directory tile-views

# The abstract keeps the tile's real shapes in a band of this depth along its edges (abstract.py); the pins lie
# 0.25 um deep and the tile's cells start 1.08 um in.
TILE_ABSTRACT_BAND := 1.0
tile_abstract = ABSTRACT_ODB=$(TILE_RESULTS)/$(1).odb ABSTRACT_LEF_IN=$(TILE_RESULTS)/llr_tile_stock.lef \
  ABSTRACT_LEF_OUT=$(TILE_RESULTS)/llr_tile.lef ABSTRACT_BAND=$(TILE_ABSTRACT_BAND) \
  openroad -no_splash -no_init -exit -python $(ROOT)/flow/llr_tile/abstract.py

# LEF abstract and a Liberty view for each corner, from the final database
tile-views:
	rm -f $(TILE_RESULTS)/llr_tile.lef $(TILE_RESULTS)/llr_tile_stock.lef $(TILE_RESULTS)/llr_tile_*.lib
	for corner in $(TILE_CORNERS); do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/llr_tile/views.tcl VIEW_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=views_$$corner && test -s $(TILE_RESULTS)/llr_tile_$$corner.lib || exit 1; \
	done
	$(call tile_abstract,6_final)
	test -s $(TILE_RESULTS)/llr_tile.lef

# early views of the placed tile, so that the top can be synthesized in ci
tile-views-placed:
	rm -f $(TILE_RESULTS)/llr_tile.lef $(TILE_RESULTS)/llr_tile_stock.lef
	for corner in $(TILE_CORNERS); do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/llr_tile/views.tcl VIEW_CORNER=$$corner VIEW_STAGE=3_place \
	    RUN_LOG_NAME_STEM=views_placed_$$corner && test -s $(TILE_RESULTS)/llr_tile_$$corner.lib || exit 1; \
	done
	$(call tile_abstract,3_place)
	test -s $(TILE_RESULTS)/llr_tile.lef

# top

top-synth:
	$(TOP_FLOW) synth

top-place: top-synth
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top: tile
	$(MAKE) --no-print-directory top-flow

# the top alone, on the tile's views as they stand
top-flow:
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory top-eco
	cp $(TOP_RESULTS)/llr_top_bumps.toml signoff/llr_top_bumps.toml

# scripted ECO on the routed top: port net names and the supplies of dont-touch cells (eco_names.tcl)
top-eco:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/llr_top/eco_names.tcl RUN_LOG_NAME_STEM=eco_names

# scripted ECO on the routed top: hold, slew and setup repair on sign-off's own parasitics (eco_timing.tcl), then
# the GDS again. Not yet part of top-flow: its one run (on top-flow-13) has no sign-off run of its own.
ECO_PARASITICS := build/signoff/top_eco_parasitics
top-eco-timing:
	$(SIGNOFF) signoff/llr_top.toml --only parasitics --out $(ECO_PARASITICS)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/llr_top/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	  ECO_SPEF_DIR=$(ROOT)/$(ECO_PARASITICS)/parasitics ECO_HOLD_MARGIN=8 ECO_MAX_SLEW=320
	$(TOP_FLOW) do-gds

# checks on the placed design

floorplan-check:
	python3 scripts/check_floorplan.py --config flow/llr_tile/config.mk \
	  --floorplan $(TILE_RESULTS)/2_floorplan.odb --placed $(TILE_RESULTS)/3_3_place_gp.odb

early:
	$(SIGNOFF) signoff/llr_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_tile
	$(SIGNOFF) signoff/llr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

ci: model-python bench coverage mutants tile-place floorplan-check
	$(TILE_FLOW) place
	$(MAKE) --no-print-directory tile-views-placed top-synth early

# the project's own checks on the final layouts

scan-shift:
	python3 scripts/scan_shift.py --level tile --netlist $(TILE_RESULTS)/6_final.v --work build/scan_shift/tile
	python3 scripts/scan_shift.py --level top --netlist $(TOP_RESULTS)/6_final.v \
	  --tile-netlist $(TILE_RESULTS)/6_final.v --work build/scan_shift/top

reset-sim:
	python3 scripts/reset_sim.py --work build/reset_sim

# the tile's drop at every offset of the bump array, from the tile's sign-off run and the top's grid
drop-sweep:
	python3 scripts/drop_sweep.py --threads $(THREADS)

toggle-rates:
	python3 scripts/toggle_rates.py --threads $(THREADS)

# flat timing reads the parasitics that each level's sign-off run extracts
own-checks:
	python3 scripts/flat_timing.py --threads $(THREADS)
	python3 scripts/vt_share.py $(TILE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v
	python3 scripts/utilization.py $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/6_final.odb \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb

# hand-off views for chip integration, from the final databases and each level's sign-off run
HANDOFF := build/handoff

handoff:
	rm -rf $(HANDOFF)
	for level in llr_tile llr_top; do \
	  results=$(FLOW_WORK)/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level/spef $(HANDOFF)/$$level/sdc $(HANDOFF)/$$level/reports || exit 1; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  for corner in SS TT FF; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/spef/$$level.$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/sdc/ || exit 1; \
	  cp build/signoff/$$level/report.json $(HANDOFF)/$$level/reports/signoff.json || exit 1; \
	  cp -r build/signoff/$$level/timing build/signoff/$$level/ir $(HANDOFF)/$$level/reports/ || exit 1; \
	done
	cp $(TILE_RESULTS)/llr_tile.lef $(HANDOFF)/llr_tile/
	for corner in $(TILE_CORNERS); do cp $(TILE_RESULTS)/llr_tile_$$corner.lib $(HANDOFF)/llr_tile/ || exit 1; done
	cp doc/interface.rst $(HANDOFF)/
	ls -R $(HANDOFF) | head -40

# sign-off

signoff: top
	$(SIGNOFF) signoff/llr_tile.toml -j $(THREADS)
	$(SIGNOFF) signoff/llr_top.toml -j $(THREADS)
	$(MAKE) --no-print-directory -k scan-shift reset-sim own-checks drop-sweep toggle-rates

clean:
	rm -rf $(FLOW_WORK) build/signoff
