# The discard revision: a functional ECO on the routed 850 MHz levels. Its RTL and
# testbench are the committed ones with the patches of eco/ applied, in a copy
# under $(DISCARD_BUILD)/src.
DISCARD_BUILD ?= $(BUILD)/discard
DISCARD_SRC := $(DISCARD_BUILD)/src
DISCARD_BANK := $(DISCARD_BUILD)/lathe_bank
DISCARD_GSU := $(DISCARD_BUILD)/lathe_gsu
DISCARD_BANK_VIEWS := $(DISCARD_BANK)/views

DISCARD_PATCHES := eco/discard_rtl.patch $(wildcard eco/discard_tb.patch)
discard_copied := $(sort $(RTL_FILES_lathe_gsu) $(wildcard tb/*.sv tb/checks/*.sv tb/models/*.v))
DISCARD_RTL_FILES_lathe_bank := $(addprefix $(DISCARD_SRC)/,$(RTL_FILES_lathe_bank))
DISCARD_RTL_FILES_lathe_gsu := $(addprefix $(DISCARD_SRC)/,$(RTL_FILES_lathe_gsu))

# patched copy
$(addprefix $(DISCARD_SRC)/,$(discard_copied)) &: $(DISCARD_PATCHES) $(discard_copied)
	@rm -rf $(DISCARD_SRC) && mkdir -p $(DISCARD_SRC)
	cp --parents $(discard_copied) $(DISCARD_SRC)
	for patch in $(DISCARD_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(DISCARD_SRC) < $$patch || exit 1; \
	done

discard-src: $(addprefix $(DISCARD_SRC)/,$(discard_copied))

# synthesis of the patched RTL with the frozen flow's settings
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level),$(DISCARD_BUILD),$$(DISCARD_RTL_FILES_$(level)))))

discard-synth: $(foreach level,$(LEVELS),$(DISCARD_BUILD)/$(level)/synth/$(level).v)

.PHONY: discard-src discard-synth

# The round, at each level: the plan from the two synthesized netlists and the routed
# 850 MHz netlist, then four sessions on the 850 MHz layout. start measures it, patch
# adds the plan and routes the changed nets, hold repairs hold at the fast corner on
# the flow's extraction of the patched DEF (sign-off's way), and round repairs setup
# and writes the record against the 850 MHz layout.
discard_platform := $(FLOW_HOME)/platforms/asap7
discard_cell_lefs := $(discard_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(discard_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(discard_platform)/lef/fakeram_256x128.lef $(discard_platform)/lef/fakeram_256x64.lef
discard_function_libs := $(foreach vt,R L SL,$(foreach group,SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz, \
  $(discard_platform)/lib/NLDM/asap7sc7p5t_$(group)))
discard_scripts := eco/patch.tcl eco/start.tcl eco/hold.tcl eco/round.tcl eco/session.tcl eco/inventory.tcl \
  tools/hooks/eco.tcl flow/common/libraries.tcl flow/common/constraints.tcl flow/common/report.tcl \
  flow/common/report_clock.tcl

# $(call discard_dump,NETLIST,TOP,EXTRA LEFS,OUTPUT)
define discard_dump
	DUMP_LEFS="$(discard_cell_lefs) $(3)" DUMP_NETLIST=$(1) DUMP_TOP=$(2) DUMP_OUT=$(4) \
	  $(OPENROAD) -no_init -no_splash -exit eco/netlist_dump.tcl > $(4:.txt=.log) 2>&1 \
	  || { rm -f $(4); tail -n 20 $(4:.txt=.log); exit 1; }
endef

# $(call discard_plan_rule,LEVEL,ROUND FOLDER,850 MHz FOLDER,EXTRA LEFS)
define discard_plan_rule
$(2)/plan/frozen.txt: $(BUILD)/$(1)/synth/$(1).v eco/netlist_dump.tcl $(4)
	@mkdir -p $$(@D)
	$$(call discard_dump,$$<,$(1),$(4),$$@)
$(2)/plan/patched.txt: $(DISCARD_BUILD)/$(1)/synth/$(1).v eco/netlist_dump.tcl $(4)
	@mkdir -p $$(@D)
	$$(call discard_dump,$$<,$(1),$(4),$$@)
$(2)/plan/layout.txt: $(3)/final.v eco/netlist_dump.tcl $(4)
	@mkdir -p $$(@D)
	$$(call discard_dump,$$<,$(1),$(4),$$@)
$(2)/plan.tcl: $(2)/plan/frozen.txt $(2)/plan/patched.txt $(2)/plan/layout.txt eco/discard_plan.py
	$(PYTHON) eco/discard_plan.py $$(addprefix --lib ,$(discard_function_libs)) --frozen $(2)/plan/frozen.txt \
	  --patched $(2)/plan/patched.txt --layout $(2)/plan/layout.txt --prefix eco_discard \
	  --plan $$@.part --report $(2)/plan/changes.txt && mv $$@.part $$@
endef

# $(call discard_sessions,LEVEL,850 MHz FOLDER,ENVIRONMENT,ROUND FOLDER,EXTRACTION LEFS)
define discard_sessions
	ECO_STAGE=start ECO_START=$(abspath $(2)/route.odb) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco_start.log) > /dev/null \
	  || { rm -f $(4)/eco_start.tcl; tail -n 20 $(4)/eco_start.log; exit 1; }
	ECO_STAGE=patch ECO_START=$(abspath $(2)/route.odb) ECO_PLAN=$(abspath $(4)/plan.tcl) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco_patch.log) > /dev/null \
	  || { rm -f $(4)/patch.odb $(4)/patch.def; tail -n 20 $(4)/eco_patch.log; exit 1; }
	EXTRACT_LEFS="$(5)" EXTRACT_DEF=$(4)/patch.def EXTRACT_SPEF=$(4)/patch.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(4)/patch_extract.log 2>&1 \
	  || { rm -f $(4)/patch.spef; tail -n 20 $(4)/patch_extract.log; exit 1; }
	sha256sum $(4)/patch.def | awk '{ print $$1, "$(4)/patch.def" }' > $(4)/patch.spef.stamp
	$(PYTHON) eco/parasitics_match.py --stamp $(4)/patch.spef.stamp --def $(4)/patch.def
	ECO_STAGE=hold ECO_START=$(abspath $(4)/patch.odb) ECO_SIGNOFF_SPEF=$(abspath $(4)/patch.spef) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco_hold.log) > /dev/null \
	  || { rm -f $(4)/hold.odb; tail -n 20 $(4)/eco_hold.log; exit 1; }
	ECO_STAGE=round ECO_START=$(abspath $(4)/hold.odb) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco.log) > /dev/null \
	  || { rm -f $(4)/route.odb $(4)/final.def $(4)/final.v; tail -n 20 $(4)/eco.log; exit 1; }
endef

# bank
$(eval $(call discard_plan_rule,lathe_bank,$(DISCARD_BANK),$(ECO_BANK),))
discard_bank_inputs := eco/lathe_bank_850.tcl $(discard_scripts) flow/lathe_bank/settings.tcl \
  $(ECO_BUILD)/lathe_bank_func_850.sdc $(ECO_BANK)/route.odb $(DISCARD_BANK)/plan.tcl
discard_bank_environment := CLK_PERIOD=$(ECO_PERIOD) BANK_BUILD=$(abspath $(DISCARD_BANK)) \
  BANK_SDC=$(abspath $(ECO_BUILD)/lathe_bank_func_850.sdc)

$(DISCARD_BANK)/stamps/eco.sha256: $(discard_bank_inputs) eco-force
	$(eco_stamp)

$(DISCARD_BANK)/route.odb: $(DISCARD_BANK)/stamps/eco.sha256
	@mkdir -p $(DISCARD_BANK)
	$(call discard_sessions,lathe_bank,$(ECO_BANK),$(discard_bank_environment),$(DISCARD_BANK),$(bank_extract_lefs))

$(DISCARD_BANK)/final.def $(DISCARD_BANK)/final.v: $(DISCARD_BANK)/route.odb
	@test -f $@ || { echo "$@ is missing; remove $< and run the round again"; exit 1; }

discard-bank-round: $(DISCARD_BANK)/final.def

.PHONY: discard-bank-round

# bank GDS, parasitics and views, as for the 850 MHz bank
$(DISCARD_BANK)/stamps/gds.sha256: flow/common/stream_gds.py $(DISCARD_BANK)/final.def eco-force
	$(eco_stamp)

$(DISCARD_BANK)/final.gds: $(DISCARD_BANK)/stamps/gds.sha256
	$(PYTHON) flow/common/stream_gds.py --top lathe_bank --tech $(discard_platform)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(bank_stream_lefs)) $(addprefix --gds ,$(bank_stream_gds)) --allow-empty 'fakeram_.*' \
	  $(DISCARD_BANK)/final.def $@ > $(DISCARD_BANK)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(DISCARD_BANK)/gds.log; exit 1; }

$(DISCARD_BANK)/final.spef: $(DISCARD_BANK)/final.def flow/common/extract.tcl
	EXTRACT_LEFS="$(bank_extract_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.spef=_extract.log); exit 1; }

discard_view_session = VIEW_CORNER=$(1) BANK_ROUTED_VIEWS=$(abspath $(DISCARD_BANK_VIEWS)) $(discard_bank_environment) \
  $(call run_stage,flow/lathe_bank/finish.tcl,$(DISCARD_BANK_VIEWS)/$(1).log) > /dev/null \
  || { rm -f $(2); tail -n 20 $(DISCARD_BANK_VIEWS)/$(1).log; exit 1; }

$(DISCARD_BANK)/stamps/views.sha256: flow/lathe_bank/finish.tcl flow/lathe_bank/clock_mean.tcl flow/lathe_bank/settings.tcl \
    flow/common/libraries.tcl flow/common/constraints.tcl $(ECO_BUILD)/lathe_bank_func_850.sdc $(DISCARD_BANK)/route.odb \
    $(DISCARD_BANK)/final.spef eco-force
	$(eco_stamp)

$(DISCARD_BANK_VIEWS)/lathe_bank_ss.lib $(DISCARD_BANK_VIEWS)/lathe_bank.lef &: $(DISCARD_BANK)/stamps/views.sha256
	@mkdir -p $(DISCARD_BANK_VIEWS)
	$(call discard_view_session,ss,$(DISCARD_BANK_VIEWS)/lathe_bank_ss.lib $(DISCARD_BANK_VIEWS)/lathe_bank.lef)

$(DISCARD_BANK_VIEWS)/lathe_bank_ff.lib $(DISCARD_BANK_VIEWS)/lathe_bank_tt.lib: $(DISCARD_BANK_VIEWS)/lathe_bank_%.lib: \
    $(DISCARD_BANK)/stamps/views.sha256
	@mkdir -p $(DISCARD_BANK_VIEWS)
	$(call discard_view_session,$*,$@)

discard_bank_views := $(foreach corner,ss ff tt,$(DISCARD_BANK_VIEWS)/lathe_bank_$(corner).lib) $(DISCARD_BANK_VIEWS)/lathe_bank.lef

# top, on the discard bank's views
$(eval $(call discard_plan_rule,lathe_gsu,$(DISCARD_GSU),$(ECO_GSU),$(ECO_BANK_VIEWS)/lathe_bank.lef))
discard_gsu_inputs := eco/lathe_gsu_850.tcl $(discard_scripts) flow/lathe_gsu/settings.tcl \
  $(ECO_BUILD)/lathe_gsu_func_850.sdc $(ECO_GSU)/route.odb $(DISCARD_GSU)/plan.tcl $(discard_bank_views)
discard_gsu_environment := CLK_PERIOD=$(ECO_PERIOD) GSU_BUILD=$(abspath $(DISCARD_GSU)) \
  GSU_SDC=$(abspath $(ECO_BUILD)/lathe_gsu_func_850.sdc) BANK_VIEWS=$(abspath $(DISCARD_BANK_VIEWS))
discard_gsu_extract_lefs = $(filter-out $(gsu_bank_views)/lathe_bank.lef,$(gsu_extract_lefs)) $(DISCARD_BANK_VIEWS)/lathe_bank.lef

$(DISCARD_GSU)/stamps/eco.sha256: $(discard_gsu_inputs) eco-force
	$(eco_stamp)

$(DISCARD_GSU)/route.odb: $(DISCARD_GSU)/stamps/eco.sha256
	@mkdir -p $(DISCARD_GSU)
	$(call discard_sessions,lathe_gsu,$(ECO_GSU),$(discard_gsu_environment),$(DISCARD_GSU),$(discard_gsu_extract_lefs))

$(DISCARD_GSU)/final.def $(DISCARD_GSU)/final.v: $(DISCARD_GSU)/route.odb
	@test -f $@ || { echo "$@ is missing; remove $< and run the round again"; exit 1; }

$(DISCARD_GSU)/final.spef: $(DISCARD_GSU)/final.def $(DISCARD_BANK_VIEWS)/lathe_bank.lef flow/common/extract.tcl
	EXTRACT_LEFS="$(discard_gsu_extract_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.spef=_extract.log); exit 1; }

# top GDS, merged with the discard bank's GDS
discard_gsu_lefs := $(filter-out %/lathe_bank.lef,$(gsu_stream_lefs)) $(DISCARD_BANK_VIEWS)/lathe_bank.lef

$(DISCARD_GSU)/stamps/gds.sha256: flow/common/stream_gds.py $(DISCARD_GSU)/final.def $(DISCARD_BANK_VIEWS)/lathe_bank.lef \
    $(DISCARD_BANK)/final.gds eco-force
	$(eco_stamp)

$(DISCARD_GSU)/final.gds: $(DISCARD_GSU)/stamps/gds.sha256
	$(PYTHON) flow/common/stream_gds.py --top lathe_gsu --tech $(discard_platform)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(discard_gsu_lefs)) $(addprefix --gds ,$(gsu_stream_gds)) --allow-empty lathe_bank \
	  $(DISCARD_GSU)/final.def $(DISCARD_GSU)/top.gds > $(DISCARD_GSU)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(DISCARD_GSU)/gds.log; exit 1; }
	strm2gds --blend-mode=1 $(DISCARD_GSU)/top.gds+$(DISCARD_BANK)/final.gds $@ >> $(DISCARD_GSU)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(DISCARD_GSU)/gds.log; exit 1; }

# each level's final netlist proved equal to its patched RTL, scan held off
$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level),$(DISCARD_BUILD)/$(level)/equivalence,$(DISCARD_BUILD)/$(level)/final.v,$$(DISCARD_RTL_FILES_$(level)),$(DISCARD_BUILD))))
lathe_bank-discard-equivalence: $(DISCARD_BANK)/equivalence/result.txt
lathe_gsu-discard-equivalence: $(DISCARD_GSU)/equivalence/result.txt

lathe_bank-discard: $(DISCARD_BANK)/final.gds $(discard_bank_views)
lathe_gsu-discard: $(DISCARD_GSU)/final.gds $(DISCARD_GSU)/final.spef
discard: lathe_bank-discard lathe_gsu-discard

.PHONY: lathe_bank-discard lathe_gsu-discard discard lathe_bank-discard-equivalence lathe_gsu-discard-equivalence
