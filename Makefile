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
        port-budgets tile-synth tile-place tile tile-eco-timing tile-views tile-views-placed top-synth top-place top top-flow top-eco top-eco-timing top-eco-timing-2 handoff signoff signoff-tile signoff-top \
        scan-shift reset-sim own-checks drop-sweep toggle-rates ring-map clean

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

# ring register map, generated from the RTL; ring-map CHECK=1 compares instead of writing
ring-map:
	python3 scripts/ring_map.py $(if $(CHECK),--check)

# tile

tile-synth:
	$(TILE_FLOW) synth

tile-place: tile-synth
	$(TILE_FLOW) $(TILE_RESULTS)/3_3_place_gp.odb

tile:
	$(TILE_FLOW) finish
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_2_routed.odb
	$(MAKE) --no-print-directory tile-eco-timing tile-views

# scripted ECO on the routed tile (flow/common/eco_timing.tcl): hold, slew and setup repair on sign-off's own
# parasitics of 6_2_routed.odb, against the flow's SDC as it stands, then the GDS and the flow's extraction again,
# which the views read. tile-clean-2 was routed before egr_in_valid's budget moved; this stage met the new one.
# Where the router stops with DRT-1231 on a pin that no change touched, the stage routes that pin's net again
# (eco_timing.tcl); where nothing needs repair, it does not route at all.
TILE_ECO_PARASITICS := build/signoff/tile_eco_parasitics
tile-eco-timing:
	cp $(TILE_RESULTS)/6_2_routed.odb $(TILE_RESULTS)/6_final.odb
	$(SIGNOFF) signoff/llr_tile.toml --only parasitics --out $(TILE_ECO_PARASITICS)
	$(TILE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	  ECO_INPUT_ODB=6_2_routed.odb ECO_SDC=$(ROOT)/flow/llr_tile/flow.sdc ECO_SPEF_DIR=$(ROOT)/$(TILE_ECO_PARASITICS)/parasitics \
	  ECO_HOLD_MARGIN=0 ECO_SETUP_MARGIN=0 ECO_MAX_SLEW=320 ECO_ALLOW_CONGESTION=0 ECO_WRITE_SPEF=1 \
	  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_STEPS=4 ECO_HOLD_SETUP_GUARD=30 \
	  ECO_DROUTE_END_ITER=10 ECO_KEEP_PORT_NETS=1
	# KLayout's DEF reader also reads every LEF beside the DEF, and the tile's own abstract would clash with the
	# design; tile-views writes it again
	rm -f $(TILE_RESULTS)/llr_tile.lef $(TILE_RESULTS)/llr_tile_stock.lef
	$(TILE_FLOW) do-gds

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
	$(MAKE) --no-print-directory top-eco top-eco-timing
	cp $(TOP_RESULTS)/llr_top_bumps.toml signoff/llr_top_bumps.toml

# scripted ECO on the routed top: port net names and the supplies of dont-touch cells (eco_names.tcl); its result is
# kept as 6_2_eco_names.odb, where the timing ECO starts
top-eco:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/llr_top/eco_names.tcl RUN_LOG_NAME_STEM=eco_names
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_2_eco_names.odb

# scripted ECO on the routed top: hold, slew and setup repair on sign-off's own parasitics of 6_2_eco_names.odb
# (eco_timing.tcl), then the GDS again. The tile's views now carry its derates and the top's SDCs the tiles' early
# clock-to-output paths, so hierarchical hold reads 5 to 8 ps worse than flat timing, and the ECO repairs hold
# to 0. With a margin of 15 ps it added 8,876 buffers to top-flow-17 and its incremental route ended congested.
ECO_PARASITICS := build/signoff/top_eco_parasitics
top-eco-timing:
	cp $(TOP_RESULTS)/6_2_eco_names.odb $(TOP_RESULTS)/6_final.odb
	$(SIGNOFF) signoff/llr_top.toml --only parasitics -D top_work=$(patsubst $(ROOT)/%,%,$(FLOW_WORK)) \
	  --out $(ECO_PARASITICS)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	  ECO_INPUT_ODB=6_2_eco_names.odb ECO_SPEF_DIR=$(ROOT)/$(ECO_PARASITICS)/parasitics ECO_HOLD_MARGIN=0 \
	  ECO_SETUP_MARGIN=0 ECO_MAX_SLEW=320 ECO_ALLOW_CONGESTION=1 \
	  ECO_TIED_TILE_PINS="pool_req_vc[3] tx_credit_vc[3]" ECO_TIED_BUFFER=BUFx4_ASAP7_75t_R ECO_TIED_SPACING=100 \
	  ECO_CLOCK_SLEW=65 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
	  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_STEPS=4 ECO_HOLD_SETUP_GUARD=30
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_3_eco_timing.odb
	$(MAKE) --no-print-directory top-eco-timing-2

# A second round on the first one's result, with the first one's own sign-off parasitics: the first round times its
# new cells' nets without parasitics, and on top-flow-17 it left setup -7.7 ps at SS on a cb_ input into the pool
# and hold -5.1 ps at FF behind the clock buffer that it had put on the controller's reset stages. The tied
# outputs are buffered already. This round sources the flow's SDC again (ECO_SDC), so that the port budgets count
# from the registers' mean arrival on the tree as it now stands, as sign-off's do: with the flow's copy of the SDC
# from before routing, the ECO read that setup path at +4.9 ps.
# Its hold margin is 4 ps: with 2 ps the candidate for release 1.1 (3633483) came out at +0.18 ps of hold at FF in
# sign-off and -0.32 ps in flat timing, on an egr_in_data path into tile 5 whose view reads 0.5 ps better than the
# tile's own registers do. On that run's database before this round, 4 ps took 16 hold buffers in place of 6; routed,
# sign-off read setup +9.1 ps and hold +2.27 ps, and flat timing hold +1.79 ps at FF (release 1.1 candidate record).
ECO_PARASITICS_2 := build/signoff/top_eco_parasitics_2
top-eco-timing-2:
	cp $(TOP_RESULTS)/6_3_eco_timing.odb $(TOP_RESULTS)/6_final.odb
	$(SIGNOFF) signoff/llr_top.toml --only parasitics -D top_work=$(patsubst $(ROOT)/%,%,$(FLOW_WORK)) \
	  --out $(ECO_PARASITICS_2)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_2 \
	  ECO_INPUT_ODB=6_3_eco_timing.odb ECO_SDC=$(ROOT)/flow/llr_top/flow.sdc \
	  ECO_SPEF_DIR=$(ROOT)/$(ECO_PARASITICS_2)/parasitics ECO_HOLD_MARGIN=4 \
	  ECO_SETUP_MARGIN=3 ECO_MAX_SLEW=320 ECO_ALLOW_CONGESTION=1 \
	  ECO_CLOCK_SLEW=65 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
	  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_STEPS=4 ECO_HOLD_SETUP_GUARD=30
	$(TOP_FLOW) do-gds

# The tile's port budgets that the top leaves, read on the top's database at the slow corner: placed, with the
# clocks ideal, or routed, with sign-off's parasitics and the tile's clock insertion added to its clock pin.
BUDGET_STAGE ?= 3_place
BUDGET_SPEF ?=
BUDGET_PROPAGATED ?= 0
BUDGET_TILE_INSERTION ?= 0
port-budgets:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/port_budgets.tcl RUN_LOG_NAME_STEM=port_budgets \
	  BUDGET_DB=$(TOP_RESULTS)/$(BUDGET_STAGE).odb BUDGET_SDC=$(ROOT)/constraints/llr_top_func.sdc \
	  BUDGET_SPEF=$(BUDGET_SPEF) BUDGET_PROPAGATED=$(BUDGET_PROPAGATED) BUDGET_TILE_INSERTION=$(BUDGET_TILE_INSERTION) \
	  BUDGET_UNCERTAINTY=28 BUDGET_OUT=$(ROOT)/build/port_budgets_$(BUDGET_STAGE).tsv
	cat build/port_budgets_$(BUDGET_STAGE).tsv

# checks on the placed design

floorplan-check:
	python3 scripts/check_floorplan.py --config flow/llr_tile/config.mk \
	  --floorplan $(TILE_RESULTS)/2_floorplan.odb --placed $(TILE_RESULTS)/3_3_place_gp.odb

early:
	$(SIGNOFF) signoff/llr_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_tile
	$(SIGNOFF) signoff/llr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# reset-sim needs only the RTL: a control output that a reset leaves unknown fails it
ci: model-python bench reset-sim coverage mutants tile-place floorplan-check
	$(TILE_FLOW) place
	$(MAKE) --no-print-directory tile-views-placed top-synth early

# the project's own checks on the final layouts

scan-shift:
	python3 scripts/scan_shift.py --level tile --netlist $(TILE_RESULTS)/6_final.v --work build/scan_shift/tile
	python3 scripts/scan_shift.py --level top --netlist $(TOP_RESULTS)/6_final.v \
	  --tile-netlist $(TILE_RESULTS)/6_final.v --work build/scan_shift/top

reset-sim:
	python3 scripts/reset_sim.py --work build/reset_sim

# the tile's drop at every offset of the bump array, from the tile's sign-off run and the top's grid, with the top's
# own cells at their power in the top's sign-off run (the virus run)
drop-sweep:
	python3 scripts/drop_sweep.py --threads $(THREADS) --top-mw $$(python3 -c "import json; \
	  figures = json.load(open('build/signoff/llr_top/report.json'))['figures']; \
	  print(figures['power_mw'] - figures['macro_power_mw'])")

toggle-rates:
	python3 scripts/toggle_rates.py --threads $(THREADS)

# flat timing and scan_en's settling read the parasitics that each level's sign-off run extracts
# every check runs whatever the verdict of the one before; the target fails if any failed
own-checks:
	status=0; \
	python3 scripts/tile_early_derate.py --results $(TILE_RESULTS) || status=1; \
	python3 scripts/flat_timing.py --threads $(THREADS) || status=1; \
	python3 scripts/vt_share.py $(TILE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v || status=1; \
	python3 scripts/scan_enable_settle.py --level llr_tile --threads $(THREADS) || status=1; \
	python3 scripts/scan_enable_settle.py --level llr_top --threads $(THREADS) || status=1; \
	python3 scripts/utilization.py $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/6_final.odb \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb || status=1; \
	test $$status -eq 0

# hand-off views for chip integration, from the final databases and each level's sign-off run
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_LEVELS := llr_tile llr_top
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF_CORNERS := SS TT FF
RING_MAP := doc/ring_map.rst
# the slew limit of both levels and of the kit
HANDOFF_MAX_TRANSITION := 320
# The kit's tie cells carry no max_capacitance, so a tied output takes the port buffer's.
HANDOFF_TIED_LIKE := BUFx2_ASAP7_75t_R/Y

# the platform's NLDM files of one sign-off corner, for the Vt of both levels
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,RVT LVT,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typ,fast))
level_results = $(FLOW_WORK)/results/asap7/$(1)/base
# the top's views time the tiles through the tile's hand-off Liberty of the same corner
handoff_libraries = $(call kit_liberty,$(2)) \
  $(if $(filter llr_top,$(1)),$(HANDOFF)/llr_tile/llr_tile_$(call view_corner,$(2)).lib)

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(call level_results,$(level))/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix build/signoff/$(level)/,report.json $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),parasitics/$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),timing/$(mode)/$(corner)/setup.rpt \
      timing/$(mode)/$(corner)/hold.rpt)) \
    ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(level)_$(mode).sdc)) \
  $(TILE_RESULTS)/llr_tile.lef flow/llr_tile/views.sdc flow/llr_top/handoff_clocks.tcl \
  $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(call kit_liberty,$(corner))) \
  build/flat_timing/summary.txt $(or $(wildcard runs/images/*drop*.png),runs/images/*drop*.png) \
  $(RING_MAP) doc/interface.rst doc/integration.rst

# One level's Liberty at one corner, in a session of its own with only that corner's libraries: with several
# corners loaded, the fast view takes the slow corner's delays. The SDC holds clocks only, without a driving
# cell, and the parasitics are sign-off's.
define handoff_liberty
	HANDOFF_LIBRARIES="$(call handoff_libraries,$(1),$(2))" HANDOFF_ODB=$(call level_results,$(1))/6_final.odb \
	  HANDOFF_SDC=$(3) HANDOFF_SPEF=build/signoff/$(1)/parasitics/$(2).spef \
	  HANDOFF_LIBRARY_NAME=$(1)_$(call view_corner,$(2)) HANDOFF_CELL=$(1) \
	  HANDOFF_LIBERTY=$(HANDOFF_WORK)/$(1)_$(call view_corner,$(2)).lib \
	  $(HANDOFF_OPENROAD) flow/llr_top/handoff_liberty.tcl > $(HANDOFF)/logs/$(1)_$(call view_corner,$(2)).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/$(1)_$(call view_corner,$(2)).log; exit 1; }
	python3 flow/common/pin_limits.py --liberty $(HANDOFF_WORK)/$(1)_$(call view_corner,$(2)).lib \
	  --out $(HANDOFF)/$(1)/$(1)_$(call view_corner,$(2)).lib --netlist $(call level_results,$(1))/6_final.v \
	  --cell-liberty $(call handoff_libraries,$(1),$(2)) --max-transition $(HANDOFF_MAX_TRANSITION) \
	  --supply VDD VSS --tied-like $(HANDOFF_TIED_LIKE)
endef

# Slack at each port of one level, in one mode at one corner, under the mode's SDC. The session also writes the
# constraints as it holds them, from which the hand-off's SDC of that mode and corner is written with every port
# delay counted from the clock's edge at its port; plain OpenSTA then reads that SDC with the hand-off's netlist
# and parasitics alone, and its port slacks must equal the session's.
define handoff_ports
	HANDOFF_LIBRARIES="$(call handoff_libraries,$(1),$(3))" HANDOFF_ODB=$(call level_results,$(1))/6_final.odb \
	  HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_SPEF=build/signoff/$(1)/parasitics/$(3).spef \
	  HANDOFF_PORTS=$(HANDOFF)/$(1)/reports/ports/$(2)_$(3) HANDOFF_WRITTEN=$(HANDOFF_WORK)/$(1)_$(2)_$(3) \
	  $(HANDOFF_OPENROAD) flow/llr_top/handoff_ports.tcl > $(HANDOFF)/logs/$(1)_ports_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/$(1)_ports_$(2)_$(3).log; exit 1; }
	python3 scripts/handoff.py sdc --written $(HANDOFF_WORK)/$(1)_$(2)_$(3).written.sdc \
	  --references $(HANDOFF_WORK)/$(1)_$(2)_$(3).references.tsv --source constraints/$(1)_$(2).sdc --corner $(3) \
	  --out $(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc
	HANDOFF_LIBRARIES="$(call handoff_libraries,$(1),$(3))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_CELL=$(1) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/spef/$(1).$(3).spef HANDOFF_SDC=$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).resolved.tsv \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/llr_top/handoff_sdc_check.tcl \
	  > $(HANDOFF)/logs/$(1)_sdc_$(2)_$(3).log 2>&1 || { tail -5 $(HANDOFF)/logs/$(1)_sdc_$(2)_$(3).log; exit 1; }
	python3 scripts/handoff.py compare --expected $(HANDOFF)/$(1)/reports/ports/$(2)_$(3).tsv \
	  --found $(HANDOFF_WORK)/$(1)_$(2)_$(3).resolved.tsv

endef

handoff:
# Every input must be present, and those that a sign-off run read must be as it read them, so that the
# reports go with the views.
	python3 scripts/handoff.py inputs --signoff build/signoff/llr_tile/report.json build/signoff/llr_top/report.json \
	  -- $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/logs $(HANDOFF)/doc $(HANDOFF)/reports

# layouts, netlists, parasitics and sign-off reports; the SDCs follow with the port timing
	set -e; for level in $(HANDOFF_LEVELS); do \
	  results=$(FLOW_WORK)/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level/spef $(HANDOFF)/$$level/sdc $(HANDOFF)/$$level/reports/timing \
	    $(HANDOFF)/$$level/reports/ir $(HANDOFF)/$$level/reports/ports; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in $(HANDOFF_SIGNOFF_CORNERS); do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/spef/$$level.$$corner.spef; \
	    for mode in $(HANDOFF_MODES); do \
	      for check in setup hold; do \
	        cp build/signoff/$$level/timing/$$mode/$$corner/$$check.rpt \
	          $(HANDOFF)/$$level/reports/timing/$${mode}_$${corner}_$$check.rpt; \
	      done; \
	    done; \
	  done; \
	  cp build/signoff/$$level/report.json $(HANDOFF)/$$level/reports/signoff.json; \
	  cp build/signoff/$$level/ir/VDD.log build/signoff/$$level/ir/VSS.log build/signoff/$$level/ir/VDD.voltage.csv \
	    build/signoff/$$level/ir/VSS.voltage.csv $(HANDOFF)/$$level/reports/ir/; \
	done
	cp $(TILE_RESULTS)/llr_tile.lef $(HANDOFF)/llr_tile/
	cp build/flat_timing/summary.txt $(HANDOFF)/reports/flat_timing_summary.txt
	cp runs/images/*drop*.png $(HANDOFF)/reports/
	cp $(RING_MAP) doc/interface.rst doc/integration.rst $(HANDOFF)/doc/

# Liberty, the corners one after another
	$(call handoff_liberty,llr_tile,SS,flow/llr_tile/views.sdc)
	$(call handoff_liberty,llr_top,SS,flow/llr_top/handoff_clocks.tcl)
	$(call handoff_liberty,llr_tile,TT,flow/llr_tile/views.sdc)
	$(call handoff_liberty,llr_top,TT,flow/llr_top/handoff_clocks.tcl)
	$(call handoff_liberty,llr_tile,FF,flow/llr_tile/views.sdc)
	$(call handoff_liberty,llr_top,FF,flow/llr_top/handoff_clocks.tcl)

# the top's abstract
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF)/llr_top/llr_top.lef \
	  $(HANDOFF_OPENROAD) flow/llr_top/handoff_abstract.tcl > $(HANDOFF)/logs/llr_top_abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/llr_top_abstract.log; exit 1; }
	test -s $(HANDOFF)/llr_top/llr_top.lef

# port timing
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS), \
	  $(call handoff_ports,$(level),$(mode),$(corner)))))

	rm -rf $(HANDOFF_WORK)
	python3 scripts/handoff.py manifest $(HANDOFF)
	cd $(HANDOFF) && find . -type f -printf '%10s  %P\n' | sort -k2

# sign-off

# The tile's sign-off run reads only the tile, so it runs beside the top's flow, which reads only the tile's views.
# The two run from the shell, not as make jobs: the flow's recipes call make in steps that must not overlap. The
# own checks follow two at a time, whatever the verdicts, and the target fails if anything failed.
signoff:
	$(MAKE) --no-print-directory tile
	mkdir -p build
	$(MAKE) --no-print-directory signoff-tile > build/signoff_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory top-flow signoff-top; top_status=$$?; \
	wait $$tile; tile_status=$$?; cat build/signoff_tile.log; \
	$(MAKE) --no-print-directory -k -j 2 scan-shift reset-sim own-checks drop-sweep toggle-rates; checks_status=$$?; \
	echo "make signoff: tile sign-off $$tile_status, top flow and sign-off $$top_status, own checks $$checks_status"; \
	test $$tile_status -eq 0 -a $$top_status -eq 0 -a $$checks_status -eq 0

signoff-tile:
	$(SIGNOFF) signoff/llr_tile.toml -j $(THREADS) --record

signoff-top:
	$(SIGNOFF) signoff/llr_top.toml -j $(THREADS) --record

clean:
	rm -rf $(FLOW_WORK) build/signoff
