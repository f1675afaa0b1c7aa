# ------------------------------------------------------------------
# metal.mk  Metal-only ECO on the signed-off block
# ------------------------------------------------------------------

# A change in the metal layers alone, made of spare cells on the signed-off
# database (flow/scripts/eco_metal.tcl). It is written as a flow variant of
# its own beside the base, and finished to 6_final and GDS there.
ECO_METAL_PATCH   ?=
ECO_METAL_BASE    ?= $(RESULTS)/6_final.odb
ECO_METAL_VARIANT ?= metal

# A reach of 45 um leaves every gate two clusters to choose from
# (runs/eco.rst, section 22)
ECO_METAL_REACH   ?= 45

# Copies the base into variant $(2) and runs the stage on patch $(1)
define eco_metal_stage
mkdir -p $(WORK_DIR)/results/asap7/jsi/$(2) && \
cp $(ECO_METAL_BASE) $(WORK_DIR)/results/asap7/jsi/$(2)/6_0_base.odb && \
cp $(basename $(ECO_METAL_BASE)).sdc $(WORK_DIR)/results/asap7/jsi/$(2)/6_0_base.sdc && \
$(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_metal \
  JSI_METAL_INPUT=6_0_base.odb JSI_METAL_SDC=6_0_base.sdc \
  JSI_METAL_PATCH=$(abspath $(1)) JSI_METAL_REACH=$(ECO_METAL_REACH)
endef

# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------

# The stage, then the final report, extraction and GDS of the variant
eco-metal: $(TECH_MK)
	@test -n "$(ECO_METAL_PATCH)" || { echo "eco-metal: ECO_METAL_PATCH is not set"; exit 1; }
	$(call eco_metal_stage,$(ECO_METAL_PATCH),$(ECO_METAL_VARIANT))
	cp $(WORK_DIR)/results/asap7/jsi/$(ECO_METAL_VARIANT)/6_1_fill.sdc \
	  $(WORK_DIR)/results/asap7/jsi/$(ECO_METAL_VARIANT)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT) do-6_report do-gds

.PHONY: eco-metal

# ------------------------------------------------------------------
# Bad patches
# ------------------------------------------------------------------

# Passes only when the stage stops on patch $(1) with a line matching $(2)
define eco_metal_stop
log=$(WORK_DIR)/eco_metal_bad_$(basename $(notdir $(1))).log; \
if ( $(call eco_metal_stage,$(1),metal_bad) ) > $$log 2>&1; then \
  echo "eco-metal-bad: $(1) passed the stage"; exit 1; \
fi; \
if ! grep -q '$(2)' $$log; then \
  echo "eco-metal-bad: $(1) stopped without '$(2)', see $$log"; exit 1; \
fi; \
echo "eco-metal-bad: $(1) stopped: $$(grep -o '$(2).*' $$log | head -1)"
endef

# A gate whose cell no spare provides, and a line that does not parse
eco-metal-bad: $(TECH_MK)
	@$(call eco_metal_stop,tests/cases/bad_no_spare.patch,FLW-1410.*gate eco_bad_xor)
	@$(call eco_metal_stop,tests/cases/bad_syntax.patch,FLW-1401.*line 7)

.PHONY: eco-metal-bad
