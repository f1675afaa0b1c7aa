# ------------------------------------------------------------------
# Makefile  Flow targets of the jsi block
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
CORES     ?= 8
RTL       ?=

WORK_DIR := $(abspath $(WORK))
RESULTS  := $(WORK_DIR)/results/asap7/jsi/base
TECH_MK  := $(WORK_DIR)/tech/tech.mk

export FLOW_HOME

# The default goal builds the block to GDS
.DEFAULT_GOAL := final

.PHONY: tech synth floorplan place cts grt route final stage early check-floorplan clean-flow

# ------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------

$(TECH_MK): flow/tech/make_tech.tcl
	tclsh flow/tech/make_tech.tcl $(WORK_DIR)/tech

tech: $(TECH_MK)

-include $(TECH_MK)

# ------------------------------------------------------------------
# ORFS stages
# ------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_DIR) \
  NUM_CORES=$(CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(JSI_DONT_USE_CELLS)" \
  $(if $(RTL),VERILOG_FILES="$(abspath $(RTL))")

synth: $(TECH_MK)
	$(ORFS) synth

floorplan: $(TECH_MK)
	$(ORFS) floorplan

place: $(TECH_MK)
	$(ORFS) place

cts: $(TECH_MK)
	$(ORFS) cts

grt: $(TECH_MK)
	$(ORFS) grt

route: $(TECH_MK)
	$(ORFS) route

final: $(TECH_MK)
	$(ORFS) finish

# Reruns the named ORFS steps on the saved databases, without remaking
# what they depend on (for example STEPS="do-4_1_cts do-4_cts")
stage: $(TECH_MK)
	$(ORFS) $(STEPS)

# ------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------

# Repairs the routed block on the last sign-off run's parasitics, routes
# the change and builds fill, reports and GDS again. The database before
# the ECO is kept beside it.
ECO_SPEF_DIR ?= $(abspath build/signoff/jsi/parasitics)
ECO_REROUTE_NETS ?=

eco: $(TECH_MK)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.pre_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  JSI_ECO_INPUT=5_route.pre_eco.odb JSI_ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  JSI_ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)"
	$(ORFS) do-finish do-gds

.PHONY: eco

# Probe of the incremental global route on the routed database: guides of
# nets made before and after it starts (runs/eco.rst, section 17)
probe-grt-incremental: $(TECH_MK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/probe_grt_incremental.tcl RUN_LOG_NAME_STEM=probe_grt_incremental \
	  JSI_PROBE_INPUT=5_route.odb

.PHONY: probe-grt-incremental

# The sign-off command's extraction of the routed block and its slack
# check: the parasitics that the ECO of make signoff repairs on, and
# whether it runs. The run's verdict is FAIL when slack misses, which is
# what the ECO is for, so only a missing report or extraction stops here.
ECO_PARASITICS = $(WORK_DIR)/eco_parasitics

eco-parasitics:
	signoff run signoff/jsi.toml --only parasitics,slack --out $(ECO_PARASITICS) || true
	test -s $(ECO_PARASITICS)/report.json
	test -s $(ECO_PARASITICS)/parasitics/SS.spef && test -s $(ECO_PARASITICS)/parasitics/FF.spef

.PHONY: eco-parasitics

# ------------------------------------------------------------------
# Checks on the placed database
# ------------------------------------------------------------------

# Both read the placed database as it stands and fail when it is missing,
# so a check never starts a rebuild.
early:
	signoff run signoff/jsi.toml --early $(RESULTS)/3_place.odb --out $(WORK_DIR)/early

check-floorplan:
	JSI_ODB=$(RESULTS)/3_place.odb JSI_CONFIG=$(WORK_DIR)/tech/tech.mk \
	  openroad -no_init -exit -threads 4 flow/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK_DIR)/results $(WORK_DIR)/logs $(WORK_DIR)/reports $(WORK_DIR)/objects $(WORK_DIR)/tech

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# The routed block, once it exists, and the placed one before that
PICTURE_STAGE = $(if $(wildcard $(RESULTS)/6_final.odb),6_final,3_place)
PICTURE_NAME  = $(if $(wildcard $(RESULTS)/6_final.odb),jsi_routed,jsi_placed)

picture:
	echo "read_db $(RESULTS)/$(PICTURE_STAGE).odb; write_def $(WORK_DIR)/picture.def" > $(WORK_DIR)/picture.tcl
	openroad -no_init -exit $(WORK_DIR)/picture.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd def=$(WORK_DIR)/picture.def \
	  -rd lefs=$(PICTURE_LEFS) -rd out=runs/$(PICTURE_NAME).png

# IR drop map of both rails, from the last sign-off run's ir folder
IR_RUN ?= routed

ir-picture:
	JSI_ODB=$(RESULTS)/6_final.odb JSI_OUT=$(WORK_DIR)/macros.tsv openroad -no_init -exit flow/scripts/macro_boxes.tcl
	klayout -zz -r flow/scripts/ir_map.py -rd ir=build/signoff/jsi/ir -rd macros=$(WORK_DIR)/macros.tsv \
	  -rd title="Static IR drop, run $(IR_RUN)" -rd out=runs/ir_$(IR_RUN).png

.PHONY: ir-picture

# Clock tree of the routed block with each sink's arrival at SS, measured
# as in the clock table, from the last sign-off run's parasitics
TREE_RUN  ?= routed
TREE_SPEF ?= build/signoff/jsi/parasitics/SS.spef

tree-picture:
	JSI_CORNER=SS JSI_ODB=$(RESULTS)/6_final.odb JSI_SDC=$(RESULTS)/6_final.sdc JSI_SPEF=$(TREE_SPEF) \
	  JSI_FIGURES=$(WORK_DIR)/clock_tree_figures.txt JSI_TREE_OUT=$(WORK_DIR)/clock_tree.tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 2 flow/scripts/clock_table.tcl
	JSI_ODB=$(RESULTS)/6_final.odb JSI_OUT=$(WORK_DIR)/macros.tsv openroad -no_init -exit flow/scripts/macro_boxes.tcl
	klayout -zz -r flow/scripts/clock_tree_picture.py -rd tree=$(WORK_DIR)/clock_tree.tsv -rd macros=$(WORK_DIR)/macros.tsv \
	  -rd title="Clock tree and arrivals at SS, run $(TREE_RUN)" -rd out=runs/clock_tree_$(TREE_RUN).png

.PHONY: tree-picture

# Spare clusters of the routed block, each with its reach, coloured by zone
SPARE_RUN ?= routed

spare-picture:
	JSI_ODB=$(RESULTS)/6_final.odb JSI_OUT=$(WORK_DIR)/spares.tsv openroad -no_init -exit flow/scripts/spare_dump.tcl
	klayout -zz -r flow/scripts/spare_picture.py -rd spares=$(WORK_DIR)/spares.tsv -rd clusters=$(RESULTS)/spare_clusters.tsv \
	  -rd reach=25 -rd title="Spare clusters and their 25 um reach, run $(SPARE_RUN)" -rd out=runs/spares_$(SPARE_RUN).png

.PHONY: spare-picture

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# From a clean build to GDS, the sign-off command's own extraction and
# slack of that block, the routed ECO on that extraction if the block
# misses setup or hold there (flow/scripts/eco_needed.py), then the
# sign-off command and the project's own checks. Every step runs, and the
# target fails if any of them did. When the ECO stops, its routed database
# is not written, so sign-off judges the block as the flow routed it.
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final
	status=0; \
	$(MAKE) --no-print-directory eco-parasitics || status=1; \
	if [ $$status -eq 0 ]; then \
	  need=0; python3 flow/scripts/eco_needed.py $(ECO_PARASITICS)/report.json || need=$$?; \
	  if [ $$need -eq 0 ]; then \
	    $(MAKE) --no-print-directory eco ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics || status=1; \
	  elif [ $$need -ne 1 ]; then \
	    status=1; \
	  fi; \
	fi; \
	$(MAKE) --no-print-directory picture || status=1; \
	signoff run signoff/jsi.toml || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	exit $$status

.PHONY: signoff

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

CI_WORK    = build/ci
CI_RESULTS = $(abspath $(CI_WORK))/results/asap7/jsi/base

ci: ci-function ci-stream-reset ci-eco-nets ci-tech ci-place ci-early ci-floorplan
	@echo "ci: 7 passed, 0 failed"

# The stream ports at short rst_n pulses, and the check on the RTL from
# before the port reset mend
ci-stream-reset:
	$(MAKE) --no-print-directory check-stream-reset STREAM_RESET_WORK=$(CI_WORK)/stream_reset
	$(MAKE) --no-print-directory bad-stream-reset OWN_WORK=$(CI_WORK)/own

# The routed ECO's net lists on an escaped bus-bit name, the stop on a
# list made as before eco-p14b, and the choice whether the ECO runs
ci-eco-nets:
	$(MAKE) --no-print-directory check-eco-nets ECO_NETS_WORK=$(CI_WORK)/eco_nets
	$(MAKE) --no-print-directory bad-eco-nets OWN_WORK=$(CI_WORK)/own
	$(MAKE) --no-print-directory check-eco-needed

# The technology set-up runs without design input, and the check fails
# on a copy that reads the design
ci-tech:
	$(MAKE) --no-print-directory check-tech TECH_WORK=$(CI_WORK)/tech_setup
	$(MAKE) --no-print-directory check-tech-bad TECH_WORK=$(CI_WORK)/tech_setup

ci-function:
	signoff run signoff/jsi.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/function

# Through global placement, whose hooks stop on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply
ci-place:
	$(MAKE) --no-print-directory WORK=$(CI_WORK) tech
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CI_WORK)) NUM_CORES=$(CORES) \
	  OPENROAD_EXE=$$(command -v openroad) YOSYS_EXE=$$(command -v yosys) \
	  DONT_USE_CELLS="$$(sed -n 's/^export JSI_DONT_USE_CELLS *= *//p' $(CI_WORK)/tech/tech.mk)" \
	  $(CI_RESULTS)/3_3_place_gp.odb

ci-early:
	signoff run signoff/jsi.toml --early $(CI_RESULTS)/3_3_place_gp.odb --out $(CI_WORK)/early

# The chains are stitched on a copy, so that the scan-chain item is judged
ci-floorplan:
	JSI_ODB=$(CI_RESULTS)/3_3_place_gp.odb JSI_STITCHED=$(CI_RESULTS)/3_3_place_gp_stitched.odb \
	  RESULTS_DIR=$(CI_RESULTS)/scan JSI_SCRIPTS=$(CURDIR)/flow/scripts \
	  openroad -no_init -exit -threads 4 flow/scripts/ci_stitch.tcl
	JSI_ODB=$(CI_RESULTS)/3_3_place_gp_stitched.odb JSI_CONFIG=$(CI_WORK)/tech/tech.mk \
	  openroad -no_init -exit -threads 4 flow/scripts/check_floorplan.tcl

.PHONY: picture ci ci-function ci-stream-reset ci-eco-nets ci-tech ci-place ci-early ci-floorplan

# ------------------------------------------------------------------
# Checks of the project's own
# ------------------------------------------------------------------

-include checks/own.mk
-include checks/scan.mk
-include checks/tech.mk
-include flow/views/views.mk
-include checks/mutant_equiv/mutant_equiv.mk

# ------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------

-include eco/metal.mk
