# ------------------------------------------------------------------
# views.mk  Hand-off views of the jsi block and their checks
# ------------------------------------------------------------------

VIEWS         = $(WORK_DIR)/views
VIEWS_WORK    = $(VIEWS)/work
VIEWS_CHECKED = $(VIEWS_WORK)/checks
VIEWS_BAD     = $(VIEWS_WORK)/bad
VIEWS_ODB     = $(RESULTS)/6_final.odb
VIEWS_THREADS ?= 2

VIEWS_MODES   = func shift
VIEWS_CORNERS = SS TT FF
VIEWS_SCENES  = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))

VIEWS_SIGNOFF_REPORT ?= build/signoff/jsi/report.json

# Read-back limits (ps), derived in runs/views.rst
VIEWS_WNS_TOLERANCE_PS   = 2
VIEWS_MODEL_OPTIMISM_PS  = 1
VIEWS_MODEL_PESSIMISM_PS = 25

VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA      = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)

VIEWS_FILES = $(VIEWS)/jsi.gds $(VIEWS)/jsi.lef $(VIEWS)/jsi.v $(VIEWS)/jsi_physical.v \
              $(VIEWS_CORNERS:%=$(VIEWS)/jsi_%.spef) $(VIEWS_SCENES:%=$(VIEWS)/jsi_%.sdc) \
              $(VIEWS_SCENES:%=$(VIEWS)/jsi_%.lib)

.PHONY: views check-views check-views-bad

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS)"

# ------------------------------------------------------------------
# Platform files
# ------------------------------------------------------------------

# The kit's Liberty lists, LEF and extraction rules, as the platform
# configuration gives them for this design
VIEWS_PLATFORM = $(VIEWS_WORK)/platform.txt

$(VIEWS_PLATFORM): $(TECH_MK) flow/config.mk
	mkdir -p $(VIEWS_WORK)
	$(ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  print-ADDITIONAL_LIBS print-TECH_LEF print-RCX_RULES print-SET_RC_TCL print-JSI_KEEPOUT > $@.tmp
	mv $@.tmp $@

views_platform = $$(sed -n 's/^$(1): *//p' $(VIEWS_PLATFORM))

VIEWS_KEEPOUT = $(call views_platform,JSI_KEEPOUT)

# The Liberty files of each corner, with the kit's SEQ files copied
# and their clock gate arcs unconditioned (see liberty.tcl)
VIEWS_LIBERTY = $(VIEWS_WORK)/liberty.txt

$(VIEWS_LIBERTY): $(VIEWS_PLATFORM) flow/views/liberty.tcl
	tclsh flow/views/liberty.tcl $(VIEWS_PLATFORM) $(VIEWS_WORK)/liberty > $@.tmp
	mv $@.tmp $@

views_libs = $$(sed -n 's/^$(1): *//p' $(VIEWS_LIBERTY))

# A tool run with its own log, whose end is shown on a failure
views_run = $(2) > $(1) 2>&1 || { status=$$?; grep -v 1212 $(1) | tail -15; exit $$status; }

views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

$(VIEWS)/jsi.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@.tmp
	mv $@.tmp $@

# ------------------------------------------------------------------
# LEF, netlists and SPEF
# ------------------------------------------------------------------

$(VIEWS)/jsi.lef $(VIEWS)/jsi.v $(VIEWS)/jsi_physical.v $(VIEWS_CORNERS:%=$(VIEWS)/jsi_%.spef) &: \
    $(VIEWS_ODB) flow/views/physical.tcl $(VIEWS_PLATFORM)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) JSI_KEEPOUT=$(VIEWS_KEEPOUT) \
	  VIEWS_RCX_RULES=$(call views_platform,RCX_RULES) VIEWS_SET_RC=$(call views_platform,SET_RC_TCL) \
	  $(call views_run,$(VIEWS_WORK)/physical.log,$(VIEWS_OPENROAD) flow/views/physical.tcl)

# ------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------

# One session for each mode and corner, so that each port budget refers
# to the register nearest the mean clock arrival at its own corner
$(VIEWS)/jsi_%.sdc: flow/views/constraints.tcl flow/constraints/func.sdc flow/constraints/shift.sdc \
    $(VIEWS_LIBERTY) $(VIEWS_CORNERS:%=$(VIEWS)/jsi_%.spef)
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_MODE_SDC=flow/constraints/$(call views_mode,$*).sdc \
	  VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS)/jsi_$(call views_corner,$*).spef VIEWS_DIR=$(VIEWS) \
	  $(call views_run,$(VIEWS_WORK)/sdc_$*.log,$(VIEWS_OPENROAD) flow/views/constraints.tcl)

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

# One session for each mode and corner, because a session with several
# corners writes the slow clock-to-output into the fast model
$(VIEWS)/jsi_%.lib: flow/views/model.tcl flow/constraints/func.sdc flow/constraints/shift.sdc \
    $(VIEWS_LIBERTY) $(VIEWS_CORNERS:%=$(VIEWS)/jsi_%.spef)
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_MODE_SDC=flow/constraints/$(call views_mode,$*).sdc \
	  VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS)/jsi_$(call views_corner,$*).spef VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
	  $(call views_run,$(VIEWS_WORK)/model_$*.log,$(VIEWS_OPENROAD) flow/views/model.tcl)

# ------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------

# The checks read the views as they stand and never rebuild them
VIEWS_CHECKS = views-check-lef views-check-gds $(VIEWS_SCENES:%=views-check-model-%) \
               $(VIEWS_SCENES:%=views-check-timing-%)

# Every check runs, in parallel under -j, and the target fails if any
# failed. The checks are not declared phony, because make skips pattern
# rules for phony targets.
check-views: $(VIEWS_LIBERTY)
	mkdir -p $(VIEWS_CHECKED)
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(VIEWS_CHECKS) || status=1; \
	grep -h "^VIEWS-CHECK" $(VIEWS_CHECKS:%=$(VIEWS_CHECKED)/%.log) 2>/dev/null; \
	passed=$$(cat $(VIEWS_CHECKS:%=$(VIEWS_CHECKED)/%.log) 2>/dev/null | grep -c "^VIEWS-CHECK .* PASS"); \
	echo "check-views: $$passed of $(words $(VIEWS_CHECKS)) passed"; \
	[ $$status -eq 0 ] && [ $$passed -eq $(words $(VIEWS_CHECKS)) ]

views-check-lef:
	@rm -f $(VIEWS_CHECKED)/$@.log
	VIEWS_LEF=$(VIEWS)/jsi.lef VIEWS_TECH_LEF=$(call views_platform,TECH_LEF) VIEWS_ODB=$(VIEWS_ODB) \
	  JSI_KEEPOUT=$(VIEWS_KEEPOUT) \
	  $(call views_run,$(VIEWS_CHECKED)/$@.log,$(VIEWS_OPENROAD) flow/views/check_lef.tcl)

views-check-gds:
	@rm -f $(VIEWS_CHECKED)/$@.log
	$(call views_run,$(VIEWS_CHECKED)/$@.log,$(VIEWS_PYTHON) -B flow/views/check_gds.py \
	  --gds $(VIEWS)/jsi.gds --lef $(VIEWS)/jsi.lef --keepout $(VIEWS_KEEPOUT))

# The block's own port slacks at the same corner, then the model's
views-check-model-%:
	@rm -f $(VIEWS_CHECKED)/$@.log
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS)/jsi_$(call views_corner,$*).spef VIEWS_SDC=$(VIEWS)/jsi_$*.sdc \
	  VIEWS_CHECK_SDC=$(VIEWS_CHECKED)/check_$*.sdc VIEWS_PORTS=$(VIEWS_CHECKED)/ports_$*.tsv \
	  $(call views_run,$(VIEWS_CHECKED)/ports_$*.log,$(VIEWS_OPENROAD) flow/views/block_ports.tcl)
	VIEWS_LIB=$(VIEWS)/jsi_$*.lib VIEWS_NETLIST=$(VIEWS)/jsi.v VIEWS_WORK=$(VIEWS_CHECKED) \
	  VIEWS_CHECK_SDC=$(VIEWS_CHECKED)/check_$*.sdc VIEWS_PORTS=$(VIEWS_CHECKED)/ports_$*.tsv \
	  VIEWS_MODEL_OPTIMISM_PS=$(VIEWS_MODEL_OPTIMISM_PS) VIEWS_MODEL_PESSIMISM_PS=$(VIEWS_MODEL_PESSIMISM_PS) \
	  $(call views_run,$(VIEWS_CHECKED)/$@.log,$(VIEWS_STA) flow/views/check_model.tcl)

views-check-timing-%:
	@rm -f $(VIEWS_CHECKED)/$@.log
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_NETLIST=$(VIEWS)/jsi.v \
	  VIEWS_SPEF=$(VIEWS)/jsi_$(call views_corner,$*).spef VIEWS_SDC=$(VIEWS)/jsi_$*.sdc \
	  VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) VIEWS_WNS_TOLERANCE_PS=$(VIEWS_WNS_TOLERANCE_PS) \
	  $(call views_run,$(VIEWS_CHECKED)/$@.log,$(VIEWS_STA) flow/views/check_timing.tcl)

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each case must end with the exit status given and print the phrase
# given. They read the views and the check files of check-views.
views_expect = status=0; mkdir -p $(VIEWS_BAD); $(2) > $(VIEWS_BAD)/$@.log 2>&1 || status=$$?; \
  if [ $$status -ne $(1) ] || ! grep -q "$(3)" $(VIEWS_BAD)/$@.log; then \
    grep -v 1212 $(VIEWS_BAD)/$@.log | tail -15; echo "$@: exit $$status, expected $(1) and '$(3)'"; exit 1; \
  fi; \
  grep "^VIEWS" $(VIEWS_BAD)/$@.log | tail -4; echo "$@: ended as expected (exit $$status)"

VIEWS_BAD_CASES = views-bad-lef views-bad-gds views-bad-model views-bad-timing

.PHONY: $(VIEWS_BAD_CASES)

check-views-bad: $(VIEWS_LIBERTY)
	@failed=""; \
	for case in $(VIEWS_BAD_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views-bad: not as expected:$$failed"; exit 1; fi; \
	echo "check-views-bad: every case failed as expected"

# The writer's own abstract, whose obstructions cover the keep-out
views-bad-lef:
	@$(call views_expect,1,VIEWS_LEF=$(VIEWS_WORK)/jsi_occupied.lef VIEWS_TECH_LEF=$(call views_platform,TECH_LEF) \
	  VIEWS_ODB=$(VIEWS_ODB) JSI_KEEPOUT=$(VIEWS_KEEPOUT) $(VIEWS_OPENROAD) flow/views/check_lef.tcl,in the keep-out)

# The GDS with its top cell renamed and an M1 shape in the keep-out
views-bad-gds:
	@mkdir -p $(VIEWS_BAD)
	$(VIEWS_PYTHON) -B flow/views/bad_gds.py --gds $(VIEWS)/jsi.gds \
	  --keepout $(VIEWS_KEEPOUT) --out $(VIEWS_BAD)/jsi_renamed.gds
	@$(call views_expect,1,$(VIEWS_PYTHON) -B flow/views/check_gds.py --gds $(VIEWS_BAD)/jsi_renamed.gds \
	  --lef $(VIEWS)/jsi.lef --keepout $(VIEWS_KEEPOUT),expected exactly jsi)

# The FF model of func against the block's port slacks at SS
views-bad-model:
	@$(call views_expect,1,VIEWS_LIB=$(VIEWS)/jsi_func_FF.lib VIEWS_NETLIST=$(VIEWS)/jsi.v VIEWS_WORK=$(VIEWS_BAD) \
	  VIEWS_CHECK_SDC=$(VIEWS_CHECKED)/check_func_SS.sdc VIEWS_PORTS=$(VIEWS_CHECKED)/ports_func_SS.tsv \
	  VIEWS_MODEL_OPTIMISM_PS=$(VIEWS_MODEL_OPTIMISM_PS) VIEWS_MODEL_PESSIMISM_PS=$(VIEWS_MODEL_PESSIMISM_PS) \
	  $(VIEWS_STA) flow/views/check_model.tcl,on the model)

# The func constraints with ideal clocks, as written before the tree
views-bad-timing:
	@mkdir -p $(VIEWS_BAD)
	grep -v "^set_propagated_clock" $(VIEWS)/jsi_func_SS.sdc > $(VIEWS_BAD)/jsi_func_ideal.sdc
	@$(call views_expect,1,VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_LIBS="$(call views_libs,SS)" \
	  VIEWS_NETLIST=$(VIEWS)/jsi.v VIEWS_SPEF=$(VIEWS)/jsi_SS.spef VIEWS_SDC=$(VIEWS_BAD)/jsi_func_ideal.sdc \
	  VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) VIEWS_WNS_TOLERANCE_PS=$(VIEWS_WNS_TOLERANCE_PS) \
	  $(VIEWS_STA) flow/views/check_timing.tcl,beyond)
