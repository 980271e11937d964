GSU_BUILD ?= $(BUILD)/lathe_gsu
GSU_NETLIST ?= $(GSU_BUILD)/synth/lathe_gsu.v
GSU_SDC ?= constraints/lathe_gsu_func.sdc
BANK_VIEWS ?= $(BUILD)/lathe_bank/views
BANK_ROUTED_VIEWS ?= $(BUILD)/lathe_bank/views_routed
# The top is laid out on the routed bank's views; GSU_BANK_VIEWS=placed takes the placed bank's.
GSU_BANK_VIEWS ?= routed
gsu_bank_views := $(if $(filter placed,$(GSU_BANK_VIEWS)),$(BANK_VIEWS),$(BANK_ROUTED_VIEWS))
OPENROAD ?= openroad

gsu_flow := flow/lathe_gsu
# A derivative adds its own settings files (GSU_DERIVATIVE_FILES).
gsu_common := $(gsu_flow)/settings.tcl flow/common/libraries.tcl $(GSU_DERIVATIVE_FILES)
gsu_views := $(gsu_bank_views)/lathe_bank.lef $(gsu_bank_views)/lathe_bank_ss.lib $(gsu_bank_views)/lathe_bank_ff.lib \
  $(gsu_bank_views)/lathe_bank_ss_clock.txt $(gsu_bank_views)/lathe_bank_ff_clock.txt
gsu_floorplan_inputs := $(gsu_flow)/floorplan.tcl $(gsu_flow)/pins.tcl flow/common/scan_swap.tcl \
  $(gsu_common) $(gsu_views) $(GSU_NETLIST)
gsu_pdn_inputs := $(gsu_flow)/pdn.tcl $(gsu_common) $(GSU_BUILD)/floorplan.odb
gsu_place_inputs := $(gsu_flow)/place.tcl $(gsu_common) flow/common/constraints.tcl flow/common/checks.tcl \
  flow/common/report.tcl $(GSU_SDC) $(gsu_views) $(GSU_BUILD)/pdn.odb
gsu_environment := GSU_BUILD=$(abspath $(GSU_BUILD)) GSU_NETLIST=$(abspath $(GSU_NETLIST)) \
  GSU_SDC=$(abspath $(GSU_SDC)) BANK_VIEWS=$(abspath $(gsu_bank_views))

# A stage runs again when the content of its inputs changes, not their dates: its
# stamp holds their hashes and is rewritten only when they differ.
define gsu_stage
$(GSU_BUILD)/stamps/$(1).sha256: $$(gsu_$(1)_inputs) lathe_gsu-force
	@mkdir -p $$(@D)
	@sha256sum $$(gsu_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(GSU_BUILD)/$(1).odb: $(GSU_BUILD)/stamps/$(1).sha256
	$(gsu_environment) $$(call run_stage,$(gsu_flow)/$(1).tcl,$(GSU_BUILD)/$(1).log) > /dev/null \
	  || { rm -f $$@; tail -n 20 $(GSU_BUILD)/$(1).log; exit 1; }

lathe_gsu-$(1): $(GSU_BUILD)/$(1).odb
endef
$(foreach stage,floorplan pdn place,$(eval $(call gsu_stage,$(stage))))

$(GSU_BUILD)/place.def: $(GSU_BUILD)/place.odb
	@test -f $@ || { echo "$@ is missing; remove $< and place again"; exit 1; }

# picture of the placed top
# At the default width the viewer leaves out cells as small as the top's, so it is wider.
$(GSU_BUILD)/placed.png: $(GSU_BUILD)/place.odb flow/common/image.tcl
	LAYOUT_SETTINGS=$(gsu_flow)/settings.tcl IMAGE_STAGE=place IMAGE_NAME=placed.png IMAGE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen \
	  $(gsu_environment) $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(GSU_BUILD)/image.log 2>&1 \
	  || { tail -n 20 $(GSU_BUILD)/image.log; exit 1; }

lathe_gsu-layout: $(GSU_BUILD)/place.odb $(GSU_BUILD)/placed.png

.PHONY: lathe_gsu-force lathe_gsu-floorplan lathe_gsu-pdn lathe_gsu-place lathe_gsu-layout
