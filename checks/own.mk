# ------------------------------------------------------------------
# own.mk  Sign-off scripts of the project's own
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

OWN_RESULTS ?= build/flow/results/asap7/jsi/base
OWN_LOGS    ?= build/flow/logs/asap7/jsi/base
OWN_TECH    ?= build/flow/tech
OWN_WORK    ?= build/own
OWN_RECORDS ?= runs/checks
OWN_PENDING ?= signoff/pending

SYNTH_NETLIST  ?= $(OWN_RESULTS)/1_2_yosys.v
FINAL_NETLIST  ?= $(OWN_RESULTS)/6_final.v
FINAL_ODB      ?= $(OWN_RESULTS)/6_final.odb
FINAL_SPEF     ?= $(OWN_RESULTS)/6_final.spef
GRT_ODB        ?= $(OWN_RESULTS)/5_1_grt.odb
PLACED_ODB     ?= $(OWN_RESULTS)/3_place.odb
CTS_LOG        ?= $(OWN_LOGS)/4_1_cts.log
GRT_LOG        ?= $(OWN_LOGS)/5_1_grt.log
LAYER_RC       ?= $(OWN_TECH)/layer_rc.tcl
RCX_RULES      ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
SIGNOFF_REPORT ?= build/signoff/jsi/report.json
FUNC_SDC       ?= flow/constraints/func.sdc

CELL_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = macros/fakeram7_64x256.sv macros/fakeregfile_128x64.sv
BAD          = $(OWN_WORK)/bad
CASES        = tests/cases

OWN_CHECKS = check-four-state check-slvt-share check-rc-correlation check-wns-correlation check-figures check-spares \
             check-rtl-equiv
BAD_CASES  = bad-four-state bad-slvt-share bad-rc-correlation bad-wns-far bad-wns-no-line bad-wns-flow-mode \
             bad-wns-no-timing good-wns-near bad-figures check-spares-bad bad-rtl-equiv bad-eco-nets

.PHONY: check-own check-own-bad $(OWN_CHECKS) $(BAD_CASES) check-stream-reset bad-stream-reset \
        check-rtl-equiv bad-rtl-equiv check-eco-nets bad-eco-nets check-eco-needed

# ------------------------------------------------------------------
# Checks on the current flow results
# ------------------------------------------------------------------

# Every check runs, so that each writes its figure, and the target fails
# if any of them failed
check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: all passed"

check-four-state:
	python3 -B checks/four_state.py --netlist $(SYNTH_NETLIST) --final-netlist $(FINAL_NETLIST) \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --bench checks/four_state_tb.sv \
	  --work $(OWN_WORK)/four_state --record $(OWN_RECORDS)/four_state.txt --pending $(OWN_PENDING)

check-slvt-share:
	python3 -B checks/slvt_share.py --input $(FINAL_ODB) --work $(OWN_WORK)/slvt_share \
	  --record $(OWN_RECORDS)/slvt_share.txt --pending $(OWN_PENDING)

check-rc-correlation:
	python3 -B checks/rc_correlation.py --global-db $(GRT_ODB) --routed-db $(FINAL_ODB) \
	  --layer-rc $(LAYER_RC) --rules $(RCX_RULES) --work $(OWN_WORK)/rc_correlation \
	  --record $(OWN_RECORDS)/rc_correlation.txt --pending $(OWN_PENDING)

check-wns-correlation:
	python3 -B checks/wns_correlation.py --cts-log $(CTS_LOG) --grt-log $(GRT_LOG) \
	  --signoff-report $(SIGNOFF_REPORT) --final-db $(FINAL_ODB) \
	  --record $(OWN_RECORDS)/wns_correlation.txt --pending $(OWN_PENDING)

check-figures:
	python3 -B checks/figures.py --odb $(FINAL_ODB) --sdc $(FUNC_SDC) --spef $(FINAL_SPEF) \
	  --work $(OWN_WORK)/figures --record $(OWN_RECORDS)/figures.txt

# Placed cells of the final database by class (judges nothing; the
# figures of the README's cell rows)
cell-classes:
	mkdir -p $(OWN_WORK)
	JSI_CHECK_INPUT=$(FINAL_ODB) openroad -no_init -no_splash -exit -threads 1 checks/cell_classes.tcl \
	  > $(OWN_WORK)/cell_classes.txt
	grep -E '^(CLASS|PLACED)' $(OWN_WORK)/cell_classes.txt

.PHONY: cell-classes

# ------------------------------------------------------------------
# Stream ports at short rst_n pulses
# ------------------------------------------------------------------

# The RTL with the kit's clock gate model, read where the kit lies. No word
# may be taken and no tape beat offered from clk edge 2 after rst_n falls
# (Outrigger-JSI Ports and Registers, section 8).
STREAM_RESET_RTL  ?= rtl
STREAM_RESET_WORK ?= $(OWN_WORK)/stream_reset
RTL_FILES         := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_SEQ_MODEL    := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-stream-reset:
	rm -rf $(STREAM_RESET_WORK)
	mkdir -p $(STREAM_RESET_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module stream_reset_tb \
	  -Mdir $(STREAM_RESET_WORK)/obj $(patsubst rtl/%,$(STREAM_RESET_RTL)/%,$(RTL_FILES)) $(MACRO_MODELS) \
	  $(CELL_SEQ_MODEL) checks/stream_reset_tb.sv > $(STREAM_RESET_WORK)/build.log 2>&1 \
	  || { tail -20 $(STREAM_RESET_WORK)/build.log; exit 1; }
	$(STREAM_RESET_WORK)/obj/Vstream_reset_tb > $(STREAM_RESET_WORK)/run.log 2>&1 || true
	grep "^STREAM RESET" $(STREAM_RESET_WORK)/run.log || true
	! grep -q "^STREAM RESET FAIL" $(STREAM_RESET_WORK)/run.log
	grep -q "^STREAM RESET PASS" $(STREAM_RESET_WORK)/run.log

# The port reset taken from its flop alone, as before the mend
bad-stream-reset:
	rm -rf $(BAD)/stream_reset_rtl
	mkdir -p $(BAD)/stream_reset_rtl
	cp -r rtl $(BAD)/stream_reset_rtl/
	patch -s -d $(BAD)/stream_reset_rtl -p1 < $(CASES)/port_reset_registered.patch
	@$(call expect,2,$(MAKE) --no-print-directory check-stream-reset STREAM_RESET_RTL=$(BAD)/stream_reset_rtl/rtl \
	  STREAM_RESET_WORK=$(BAD)/stream_reset,s_axis_tready high at clk edge 2)

# The tape modules restructured for the late m_axis_tready, proved equal
# to the RTL of RTL_EQUIV_BASE (the RTL of pass14, which has the reset
# mends but not the restructure)
RTL_EQUIV_BASE ?= 53856c5
RTL_EQUIV_RTL  ?= rtl
RTL_EQUIV_WORK ?= $(OWN_WORK)/rtl_equiv

check-rtl-equiv:
	checks/rtl_equiv.sh $(RTL_EQUIV_BASE) $(RTL_EQUIV_RTL) $(RTL_EQUIV_WORK)

# A stalled output whose next kept lanes are taken from a new beat anyway
bad-rtl-equiv:
	rm -rf $(BAD)/rtl_equiv_rtl
	mkdir -p $(BAD)/rtl_equiv_rtl
	cp -r rtl $(BAD)/rtl_equiv_rtl/
	patch -s -d $(BAD)/rtl_equiv_rtl -p1 < $(CASES)/keep_stall_overwrite.patch
	@$(call expect,2,$(MAKE) --no-print-directory check-rtl-equiv RTL_EQUIV_RTL=$(BAD)/rtl_equiv_rtl/rtl \
	  RTL_EQUIV_WORK=$(BAD)/rtl_equiv,RTL EQUIV FAIL)

# The routed ECO's net lists on an escaped bus-bit name: the nets of a
# moved pin are all routed again (flow/scripts/eco_nets.tcl), and the
# sign-off parasitics of changed nets are left out by their database
# names (flow/scripts/spef_subset.py)
ECO_NETS_WORK ?= $(OWN_WORK)/eco_nets

check-eco-nets:
	rm -rf $(ECO_NETS_WORK)
	mkdir -p $(ECO_NETS_WORK)
	openroad -no_init -no_splash -exit checks/eco_nets_test.tcl > $(ECO_NETS_WORK)/nets.log 2>&1 \
	  || { cat $(ECO_NETS_WORK)/nets.log; exit 1; }
	grep -q "^ECO NETS PASS" $(ECO_NETS_WORK)/nets.log
	python3 flow/scripts/spef_subset.py $(CASES)/spef_escaped.spef $(CASES)/spef_escaped_nets.txt \
	  $(ECO_NETS_WORK)/subset.spef
	grep -c "^\*D_NET" $(ECO_NETS_WORK)/subset.spef | grep -qx 1
	grep -q "^\*D_NET \*3 " $(ECO_NETS_WORK)/subset.spef
	@echo "check-eco-nets: passed"

# Whether make signoff runs the routed ECO: on a block that meets slack
# it must not (exit 1), on one that misses it must (exit 0), and a report
# without a passed extraction or without a slack check must stop (exit 2)
check-eco-needed:
	@for entry in met:1 missed:0 no_slack:2 no_parasitics:2; do \
	  case_name=$${entry%%:*}; expected=$${entry#*:}; status=0; \
	  python3 flow/scripts/eco_needed.py $(CASES)/eco_needed_$$case_name.json > /dev/null 2>&1 || status=$$?; \
	  if [ $$status -ne $$expected ]; then \
	    echo "check-eco-needed: $$case_name ended with $$status, expected $$expected"; exit 1; \
	  fi; \
	  echo "check-eco-needed: $$case_name ended with $$status as expected"; \
	done

# The list made as before eco-p14b: the stop names the net left with its
# wires
bad-eco-nets:
	@$(call expect,1,env JSI_ECO_NETS_MODE=old openroad -no_init -no_splash -exit checks/eco_nets_test.tcl,\
	  changed nets keep their wires: beat_data)

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each case must end with the exit status given (1 for a missed limit,
# 2 for a check that cannot run) and print the phrase given. Records
# go under build, and the pending list is left alone.
expect = status=0; mkdir -p $(BAD); $(2) > $(BAD)/$@.log 2>&1 || status=$$?; \
  if [ $$status -ne $(1) ] || ! grep -q "$(3)" $(BAD)/$@.log; then \
    cat $(BAD)/$@.log; echo "$@: exit $$status, expected $(1) and '$(3)'"; exit 1; \
  fi; \
  grep -v "^\[" $(BAD)/$@.log | tail -4; echo "$@: ended as expected (exit $$status)"

check-own-bad:
	@failed=""; \
	for case in $(BAD_CASES); do \
	  $(MAKE) --no-print-directory $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own-bad: not as expected:$$failed"; exit 1; fi; \
	echo "check-own-bad: every case failed as expected"

# One flop of irq loses its reset
bad-four-state:
	@$(call expect,1,python3 -B checks/four_state.py --netlist $(SYNTH_NETLIST) --unreset u_registers.irq \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --bench checks/four_state_tb.sv \
	  --work $(BAD)/four_state --record $(BAD)/four_state.txt --pending none,unknown: irq)

# Every second R or L cell swapped to its SL twin
bad-slvt-share:
	@mkdir -p $(BAD)
	JSI_CHECK_INPUT=$(FINAL_ODB) JSI_CHECK_OUTPUT=$(BAD)/slvt_swapped.odb \
	  openroad -no_init -no_splash -exit -threads 4 checks/slvt_swap.tcl > $(BAD)/slvt_swap.log 2>&1
	@$(call expect,1,python3 -B checks/slvt_share.py --input $(BAD)/slvt_swapped.odb --work $(BAD)/slvt_share \
	  --record $(BAD)/slvt_share.txt --pending none,of standard cells are SLVT)

# Layer capacitance 1.5 times the flow's
bad-rc-correlation:
	@mkdir -p $(BAD)
	awk '{ for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) = sprintf("%.5e", $$(i + 1) * 1.5); print }' \
	  $(LAYER_RC) > $(BAD)/layer_rc_scaled.tcl
	@$(call expect,1,python3 -B checks/rc_correlation.py --global-db $(GRT_ODB) --routed-db $(FINAL_ODB) \
	  --layer-rc $(BAD)/layer_rc_scaled.tcl --rules $(RCX_RULES) --work $(BAD)/rc_correlation \
	  --record $(BAD)/rc_correlation.txt --pending none,of OpenRCX)

# Sign-off 35 ps and more away from both flow figures
bad-wns-far:
	@$(call expect,1,python3 -B checks/wns_correlation.py --cts-log $(CASES)/wns_cts.log \
	  --grt-log $(CASES)/wns_grt.log --signoff-report $(CASES)/signoff_report_far.json \
	  --record $(BAD)/wns_far.txt --pending none,from sign-off)

bad-wns-no-line:
	@$(call expect,2,python3 -B checks/wns_correlation.py --cts-log $(CASES)/wns_cts.log \
	  --grt-log $(CASES)/wns_grt_no_line.log --signoff-report $(CASES)/signoff_report_near.json \
	  --record $(BAD)/wns_no_line.txt --pending none,has no FLW-0980 line)

# A post-CTS line timed under the flow's constraints, not the sign-off mode's
bad-wns-flow-mode:
	@$(call expect,2,python3 -B checks/wns_correlation.py --cts-log $(CASES)/wns_cts_flow_mode.log \
	  --grt-log $(CASES)/wns_grt.log --signoff-report $(CASES)/signoff_report_near.json \
	  --record $(BAD)/wns_flow_mode.txt --pending none,unparsed line)

bad-wns-no-timing:
	@$(call expect,2,python3 -B checks/wns_correlation.py --cts-log $(CASES)/wns_cts.log \
	  --grt-log $(CASES)/wns_grt.log --signoff-report $(CASES)/signoff_report_no_timing.json \
	  --record $(BAD)/wns_no_timing.txt --pending none,slow-corner setup slack)

# The same logs against a report within the limit must pass
good-wns-near:
	@$(call expect,0,python3 -B checks/wns_correlation.py --cts-log $(CASES)/wns_cts.log \
	  --grt-log $(CASES)/wns_grt.log --signoff-report $(CASES)/signoff_report_near.json \
	  --record $(BAD)/wns_near.txt --pending none,PASS)

# The placed database has no clock tree
bad-figures:
	@$(call expect,2,python3 -B checks/figures.py --odb $(PLACED_ODB) --sdc $(FUNC_SDC) --layer-rc $(LAYER_RC) \
	  --work $(BAD)/figures --record $(BAD)/figures.txt,no clock tree)

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Any database with spares can be given as SPARE_ODB. SPARES_USED names
# the spares that a metal-only change has used, in its eco_metal.tsv or
# one name a line.
SPARE_ODB   ?= $(FINAL_ODB)
SPARES_USED ?=

check-spares:
	mkdir -p $(OWN_RECORDS)
	JSI_CHECK_INPUT=$(SPARE_ODB) JSI_SPARES_USED=$(SPARES_USED) JSI_SPARE_REPORT=$(OWN_RECORDS)/spares.txt \
	  openroad -no_init -no_splash -exit -threads 1 checks/spares.tcl

# Each case plants one fault in a copy of FINAL_ODB and checks it against
# the tables of FINAL_ODB's results folder. The copy with a listed used
# spare must pass. The spare registers must be dont_touch only once the
# block is routed, so register_touch fails as expected on a routed
# database alone.
SPARE_BAD   = $(BAD)/spares
SPARE_CASES = macro_halo keep_out overlap unfixed tie_net_touch register_touch input_off_tie output_used \
              used_listed clock_off_tree scan_net cluster_short reach share missing

spare_status_used_listed = 0
spare_status_missing     = 2

spare_expect_macro_halo     = within 3.0 um of macro
spare_expect_keep_out       = inside the placement blockage
spare_expect_overlap        = spare_00_nand2x1_0 overlaps spare_00_nand2x1_1
spare_expect_unfixed        = is PLACED
spare_expect_tie_net_touch  = tie net spare_00_hi is not dont_touch
spare_expect_register_touch = spare_00_dffhqnx1_0 is not dont_touch
spare_expect_input_off_tie  = spare_00_nand2x1_0 input A on
spare_expect_output_used    = output Y drives spare_plant_output
spare_expect_used_listed    = spare_00_nand2x1_0 (A on
spare_expect_clock_off_tree = CLK does not trace to clk or pclk
spare_expect_scan_net       = is on scan net
spare_expect_cluster_short  = of the other clusters
spare_expect_reach          = from the nearest cluster
spare_expect_share          = is outside the limits
spare_expect_missing        = cannot read the database

spare_used_used_listed = $(CASES)/spares_used.txt

bad-spares-%:
	@mkdir -p $(SPARE_BAD)
	@if [ $* != missing ]; then \
	  JSI_CHECK_INPUT=$(FINAL_ODB) JSI_PLANT_CASE=$* JSI_PLANT_OUTPUT=$(SPARE_BAD)/$*.odb \
	    openroad -no_init -no_splash -exit -threads 1 $(CASES)/spares_plant.tcl > $(SPARE_BAD)/$*.plant.log 2>&1 \
	  || { tail -n 5 $(SPARE_BAD)/$*.plant.log; echo "$@: planting failed"; exit 1; }; \
	fi
	@$(call expect,$(or $(spare_status_$*),1),JSI_CHECK_INPUT=$(SPARE_BAD)/$*.odb \
	  JSI_SPARE_CLUSTERS=$(dir $(FINAL_ODB))spare_clusters.tsv JSI_SCAN_CHAINS=$(dir $(FINAL_ODB))scan_chains.tsv \
	  JSI_SPARES_USED=$(spare_used_$*) JSI_SPARE_REPORT=$(SPARE_BAD)/$*.txt \
	  openroad -no_init -no_splash -exit -threads 1 checks/spares.tcl,$(spare_expect_$*))

check-spares-bad:
	@failed=""; \
	for case in $(SPARE_CASES); do \
	  $(MAKE) --no-print-directory bad-spares-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares-bad: not as expected:$$failed"; exit 1; fi; \
	echo "check-spares-bad: every case ended as expected"

.PHONY: check-spares check-spares-bad
