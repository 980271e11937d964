# The stage runner run_stage comes from tools/tools.mk.

# clock tree and routing, with the stage rule of flow.mk
gsu_cts_inputs := $(gsu_flow)/cts.tcl $(gsu_flow)/bank_clock.tcl $(gsu_common) flow/common/constraints.tcl flow/common/checks.tcl \
  flow/common/report.tcl flow/common/report_clock.tcl $(GSU_SDC) $(gsu_views) $(GSU_BUILD)/place.odb \
  tools/hooks/cts.tcl
gsu_droute_inputs := $(gsu_flow)/droute.tcl $(gsu_flow)/bank_clock.tcl $(gsu_common) flow/common/constraints.tcl \
  flow/common/report.tcl flow/common/report_clock.tcl $(GSU_SDC) $(gsu_views) $(GSU_BUILD)/cts.odb tools/hooks/route.tcl
# The banks are balanced again, and hold repaired at FF, on the extraction of each
# stage's DEF.
gsu_balance_inputs := $(gsu_flow)/balance.tcl $(gsu_flow)/bank_clock.tcl eco/inventory.tcl $(gsu_common) \
  flow/common/constraints.tcl $(GSU_SDC) $(gsu_views) tools/hooks/route.tcl $(GSU_BUILD)/droute.odb $(GSU_BUILD)/droute.spef
gsu_route_inputs := $(gsu_flow)/route.tcl flow/common/route_hold.tcl eco/inventory.tcl $(gsu_common) \
  flow/common/constraints.tcl $(GSU_SDC) constraints/lathe_gsu_shift.sdc $(gsu_views) tools/hooks/route.tcl \
  $(GSU_BUILD)/balance.odb $(GSU_BUILD)/balance.spef
$(foreach stage,cts droute balance route,$(eval $(call gsu_stage,$(stage))))

$(GSU_BUILD)/droute.def: $(GSU_BUILD)/droute.odb
	@test -f $@ || { echo "$@ is missing; remove $< and route again"; exit 1; }
$(GSU_BUILD)/balance.def: $(GSU_BUILD)/balance.odb
	@test -f $@ || { echo "$@ is missing; remove $< and route again"; exit 1; }
$(GSU_BUILD)/final.def $(GSU_BUILD)/final.v: $(GSU_BUILD)/route.odb
	@test -f $@ || { echo "$@ is missing; remove $< and route again"; exit 1; }

# extraction in OpenROAD, the way sign-off extracts, with the bank's abstract
gsu_extract_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(gsu_bank_views)/lathe_bank.lef
$(GSU_BUILD)/droute.spef $(GSU_BUILD)/balance.spef $(GSU_BUILD)/final.spef: $(GSU_BUILD)/%.spef: $(GSU_BUILD)/%.def flow/common/extract.tcl
	EXTRACT_LEFS="$(gsu_extract_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.spef=_extract.log); exit 1; }

# picture of the routed top
$(GSU_BUILD)/routed.png: $(GSU_BUILD)/final.def flow/common/image.tcl
	LAYOUT_SETTINGS=$(gsu_flow)/settings.tcl IMAGE_STAGE=final IMAGE_NAME=routed.png IMAGE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen \
	  $(gsu_environment) $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(GSU_BUILD)/routed_image.log 2>&1 \
	  || { tail -n 20 $(GSU_BUILD)/routed_image.log; exit 1; }

# GDS
# The top streams with the kit's cells and the banks left empty, and the routed bank's GDS
# then overwrites every cell of the same name: its own, and the kit cells and vias that
# both files hold alike. The stream script adds to a cell of the same name, so given the
# bank's GDS it would draw those cells twice.
gsu_platform := $(FLOW_HOME)/platforms/asap7
gsu_stream_lefs := $(gsu_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(gsu_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(gsu_bank_views)/lathe_bank.lef
gsu_stream_gds := $(foreach vt,R L SL,$(gsu_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gsu_gds_inputs := flow/common/stream_gds.py $(GSU_BUILD)/final.def $(gsu_bank_views)/lathe_bank.lef \
  $(BANK_BUILD)/final.gds

$(GSU_BUILD)/stamps/gds.sha256: $(gsu_gds_inputs) lathe_gsu-force
	@mkdir -p $(@D)
	@sha256sum $(gsu_gds_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GSU_BUILD)/final.gds: $(GSU_BUILD)/stamps/gds.sha256
	$(PYTHON) flow/common/stream_gds.py --top lathe_gsu --tech $(gsu_platform)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(gsu_stream_lefs)) $(addprefix --gds ,$(gsu_stream_gds)) --allow-empty lathe_bank \
	  $(GSU_BUILD)/final.def $(GSU_BUILD)/top.gds > $(GSU_BUILD)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(GSU_BUILD)/gds.log; exit 1; }
	strm2gds --blend-mode=1 $(GSU_BUILD)/top.gds+$(BANK_BUILD)/final.gds $@ >> $(GSU_BUILD)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(GSU_BUILD)/gds.log; exit 1; }

lathe_gsu-gds: $(GSU_BUILD)/final.gds
lathe_gsu-backend: lathe_gsu-gds $(GSU_BUILD)/routed.png

.PHONY: lathe_gsu-cts lathe_gsu-droute lathe_gsu-balance lathe_gsu-route lathe_gsu-gds lathe_gsu-backend
