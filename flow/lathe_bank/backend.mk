# The stage runner run_stage comes from tools/tools.mk.

# clock tree and routing, with the stage rule of flow.mk
bank_cts_inputs := $(bank_flow)/cts.tcl $(bank_common) flow/common/constraints.tcl flow/common/checks.tcl \
  flow/common/report.tcl flow/common/report_clock.tcl $(BANK_SDC) $(BANK_BUILD)/place.odb
bank_droute_inputs := $(bank_flow)/droute.tcl $(bank_common) flow/common/constraints.tcl flow/common/report.tcl \
  flow/common/report_clock.tcl $(BANK_SDC) $(BANK_BUILD)/cts.odb
# The routing stage repairs hold at FF on the extraction of the detailed route's DEF.
bank_route_inputs := $(bank_flow)/route.tcl flow/common/route_hold.tcl eco/inventory.tcl $(bank_common) \
  flow/common/constraints.tcl $(BANK_SDC) constraints/lathe_bank_shift.sdc tools/hooks/route.tcl \
  $(BANK_BUILD)/droute.odb $(BANK_BUILD)/droute.spef
$(foreach stage,cts droute route,$(eval $(call bank_stage,$(stage))))

$(BANK_BUILD)/droute.def: $(BANK_BUILD)/droute.odb
	@test -f $@ || { echo "$@ is missing; remove $< and route again"; exit 1; }
$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v: $(BANK_BUILD)/route.odb
	@test -f $@ || { echo "$@ is missing; remove $< and route again"; exit 1; }

# extraction in OpenROAD, the way sign-off extracts
bank_extract_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
$(BANK_BUILD)/droute.spef $(BANK_BUILD)/final.spef: $(BANK_BUILD)/%.spef: $(BANK_BUILD)/%.def flow/common/extract.tcl
	EXTRACT_LEFS="$(bank_extract_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.spef=_extract.log); exit 1; }

# picture of the routed bank
$(BANK_BUILD)/routed.png: $(BANK_BUILD)/final.def flow/common/image.tcl
	LAYOUT_SETTINGS=$(bank_flow)/settings.tcl IMAGE_STAGE=final IMAGE_NAME=routed.png QT_QPA_PLATFORM=offscreen \
	  $(bank_environment) $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(BANK_BUILD)/routed_image.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/routed_image.log; exit 1; }

# GDS
# The SRAMs have no layout in the kit, so they stay empty cells. The clock tree adds
# SLVT cells to the two flavors of the logic.
bank_platform := $(FLOW_HOME)/platforms/asap7
bank_stream_lefs := $(bank_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(bank_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64,$(bank_platform)/lef/$(macro).lef)
bank_stream_gds := $(foreach vt,R L SL,$(bank_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
bank_gds_inputs := flow/common/stream_gds.py $(BANK_BUILD)/final.def

$(BANK_BUILD)/stamps/gds.sha256: $(bank_gds_inputs) lathe_bank-force
	@mkdir -p $(@D)
	@sha256sum $(bank_gds_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/stamps/gds.sha256
	$(PYTHON) flow/common/stream_gds.py --top lathe_bank --tech $(bank_platform)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(bank_stream_lefs)) $(addprefix --gds ,$(bank_stream_gds)) --allow-empty 'fakeram_.*' \
	  $(BANK_BUILD)/final.def $@ > $(BANK_BUILD)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(BANK_BUILD)/gds.log; exit 1; }

# views of the routed bank for the top, each corner in a session of its own
BANK_ROUTED_VIEWS ?= $(BANK_BUILD)/views_routed
bank_finish_inputs := $(bank_flow)/finish.tcl $(bank_flow)/clock_mean.tcl $(bank_common) flow/common/constraints.tcl $(BANK_SDC) \
  $(BANK_BUILD)/route.odb $(BANK_BUILD)/final.spef
bank_finish_session = VIEW_CORNER=$(1) BANK_ROUTED_VIEWS=$(abspath $(BANK_ROUTED_VIEWS)) $(bank_environment) \
  $(call run_stage,$(bank_flow)/finish.tcl,$(BANK_ROUTED_VIEWS)/$(1).log) > /dev/null \
  || { rm -f $(2); tail -n 20 $(BANK_ROUTED_VIEWS)/$(1).log; exit 1; }

$(BANK_BUILD)/stamps/finish.sha256: $(bank_finish_inputs) lathe_bank-force
	@mkdir -p $(@D)
	@sha256sum $(bank_finish_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK_ROUTED_VIEWS)/lathe_bank_ss.lib $(BANK_ROUTED_VIEWS)/lathe_bank.lef &: $(BANK_BUILD)/stamps/finish.sha256
	@mkdir -p $(BANK_ROUTED_VIEWS)
	$(call bank_finish_session,ss,$(BANK_ROUTED_VIEWS)/lathe_bank_ss.lib $(BANK_ROUTED_VIEWS)/lathe_bank.lef)

$(BANK_ROUTED_VIEWS)/lathe_bank_ff.lib $(BANK_ROUTED_VIEWS)/lathe_bank_tt.lib: $(BANK_ROUTED_VIEWS)/lathe_bank_%.lib: \
    $(BANK_BUILD)/stamps/finish.sha256
	@mkdir -p $(BANK_ROUTED_VIEWS)
	$(call bank_finish_session,$*,$@)

# the registers' mean clock arrival, written beside each corner's model
$(BANK_ROUTED_VIEWS)/lathe_bank_%_clock.txt: $(BANK_ROUTED_VIEWS)/lathe_bank_%.lib
	@test -f $@ || { echo "$@ is missing; remove $< and write the views again"; exit 1; }

lathe_bank-gds: $(BANK_BUILD)/final.gds
lathe_bank-routed-views: $(foreach corner,ss ff tt,$(BANK_ROUTED_VIEWS)/lathe_bank_$(corner).lib) \
  $(BANK_ROUTED_VIEWS)/lathe_bank.lef
lathe_bank-backend: lathe_bank-gds lathe_bank-routed-views $(BANK_BUILD)/routed.png

.PHONY: lathe_bank-cts lathe_bank-droute lathe_bank-route lathe_bank-gds lathe_bank-routed-views lathe_bank-backend
