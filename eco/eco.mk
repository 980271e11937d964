# The stage runner run_stage comes from tools/tools.mk. The 850 MHz revision is a
# timing ECO on the routed 820 MHz databases, which stay as make builds them.
ECO_BUILD ?= $(BUILD)/eco850
# 850 MHz, in ps
ECO_PERIOD := 1176.4
ECO_BANK := $(ECO_BUILD)/lathe_bank
ECO_GSU := $(ECO_BUILD)/lathe_gsu
ECO_BANK_VIEWS := $(ECO_BANK)/views

eco_platform := $(FLOW_HOME)/platforms/asap7
eco_scripts := eco/start.tcl eco/hold.tcl eco/round.tcl eco/session.tcl eco/inventory.tcl tools/hooks/eco.tcl \
  flow/common/libraries.tcl flow/common/constraints.tcl flow/common/report.tcl flow/common/report_clock.tcl

# A round runs in three sessions. start measures the 820 MHz layout. hold repairs
# hold at the fast corner alone on the parasitics that the level's 820 MHz sign-off
# run extracted, which must be of the same layout. round repairs setup, counts the
# changes of both and writes the round's layout and record.
# $(1) level, $(2) its 820 MHz build, $(3) environment, $(4) round folder
define eco_sessions
	$(PYTHON) eco/parasitics_match.py --report $(BUILD)/signoff/$(1)/report.json --def $(2)/final.def
	ECO_STAGE=start ECO_START=$(abspath $(2)/route.odb) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco_start.log) > /dev/null \
	  || { rm -f $(4)/eco_start.tcl; tail -n 20 $(4)/eco_start.log; exit 1; }
	ECO_STAGE=hold ECO_START=$(abspath $(2)/route.odb) ECO_SIGNOFF_SPEF=$(abspath $(BUILD)/signoff/$(1)/parasitics/FF.spef) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco_hold.log) > /dev/null \
	  || { rm -f $(4)/hold.odb; tail -n 20 $(4)/eco_hold.log; exit 1; }
	ECO_STAGE=round ECO_START=$(abspath $(4)/hold.odb) $(3) \
	  $(call run_stage,eco/$(1)_850.tcl,$(4)/eco.log) > /dev/null \
	  || { rm -f $(4)/route.odb $(4)/final.def $(4)/final.v; tail -n 20 $(4)/eco.log; exit 1; }
endef

# the 820 MHz sign-off run that the hold stage reads, where none has run
$(BUILD)/signoff/lathe_bank/report.json $(BUILD)/signoff/lathe_bank/parasitics/FF.spef &:
	$(MAKE) --no-print-directory signoff-lathe_bank
$(BUILD)/signoff/lathe_gsu/report.json $(BUILD)/signoff/lathe_gsu/parasitics/FF.spef &:
	$(MAKE) --no-print-directory signoff-lathe_gsu

# A stage runs again when the content of its inputs changes, not their dates, or
# when a trial sets ECO_SETUP_MARGIN, ECO_HOLD_MARGIN or ECO_TOUCH_LIMIT_PCT.
define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out eco-force,$^); echo "period_ps $(ECO_PERIOD)"; \
	  echo "overrides $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_TOUCH_LIMIT_PCT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# constraints at 850 MHz: the level's own, then the round's
$(ECO_BUILD)/%_func_850.sdc: constraints/%_func.sdc eco/%_850.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# bank round
eco_bank_inputs := eco/lathe_bank_850.tcl $(eco_scripts) flow/lathe_bank/settings.tcl \
  $(ECO_BUILD)/lathe_bank_func_850.sdc $(BANK_BUILD)/route.odb $(BUILD)/signoff/lathe_bank/parasitics/FF.spef
eco_bank_environment := CLK_PERIOD=$(ECO_PERIOD) BANK_BUILD=$(abspath $(ECO_BANK)) \
  BANK_SDC=$(abspath $(ECO_BUILD)/lathe_bank_func_850.sdc)

$(ECO_BANK)/stamps/eco.sha256: $(eco_bank_inputs) eco-force
	$(eco_stamp)

$(ECO_BANK)/route.odb: $(ECO_BANK)/stamps/eco.sha256 | $(BUILD)/signoff/lathe_bank/report.json
	@mkdir -p $(ECO_BANK)
	$(call eco_sessions,lathe_bank,$(BANK_BUILD),$(eco_bank_environment),$(ECO_BANK))

$(ECO_BANK)/final.def $(ECO_BANK)/final.v: $(ECO_BANK)/route.odb
	@test -f $@ || { echo "$@ is missing; remove $< and run the round again"; exit 1; }

# bank GDS
$(ECO_BANK)/stamps/gds.sha256: flow/common/stream_gds.py $(ECO_BANK)/final.def eco-force
	$(eco_stamp)

$(ECO_BANK)/final.gds: $(ECO_BANK)/stamps/gds.sha256
	$(PYTHON) flow/common/stream_gds.py --top lathe_bank --tech $(eco_platform)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(bank_stream_lefs)) $(addprefix --gds ,$(bank_stream_gds)) --allow-empty 'fakeram_.*' \
	  $(ECO_BANK)/final.def $@ > $(ECO_BANK)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_BANK)/gds.log; exit 1; }

# bank views at 850 MHz, each corner in a session of its own
eco_view_session = VIEW_CORNER=$(1) BANK_ROUTED_VIEWS=$(abspath $(ECO_BANK_VIEWS)) $(eco_bank_environment) \
  $(call run_stage,flow/lathe_bank/finish.tcl,$(ECO_BANK_VIEWS)/$(1).log) > /dev/null \
  || { rm -f $(2); tail -n 20 $(ECO_BANK_VIEWS)/$(1).log; exit 1; }

# each round's final DEF extracted in OpenROAD, the way sign-off extracts, as at 820 MHz
$(ECO_BANK)/final.spef: $(ECO_BANK)/final.def flow/common/extract.tcl
	EXTRACT_LEFS="$(bank_extract_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.spef=_extract.log); exit 1; }
$(ECO_GSU)/final.spef: $(ECO_GSU)/final.def $(ECO_BANK_VIEWS)/lathe_bank.lef flow/common/extract.tcl
	EXTRACT_LEFS="$(filter-out $(gsu_bank_views)/lathe_bank.lef,$(gsu_extract_lefs)) $(ECO_BANK_VIEWS)/lathe_bank.lef" \
	  EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.spef=_extract.log); exit 1; }

$(ECO_BANK)/stamps/views.sha256: flow/lathe_bank/finish.tcl flow/lathe_bank/clock_mean.tcl flow/lathe_bank/settings.tcl \
    flow/common/libraries.tcl flow/common/constraints.tcl $(ECO_BUILD)/lathe_bank_func_850.sdc $(ECO_BANK)/route.odb \
    $(ECO_BANK)/final.spef eco-force
	$(eco_stamp)

$(ECO_BANK_VIEWS)/lathe_bank_ss.lib $(ECO_BANK_VIEWS)/lathe_bank.lef &: $(ECO_BANK)/stamps/views.sha256
	@mkdir -p $(ECO_BANK_VIEWS)
	$(call eco_view_session,ss,$(ECO_BANK_VIEWS)/lathe_bank_ss.lib $(ECO_BANK_VIEWS)/lathe_bank.lef)

$(ECO_BANK_VIEWS)/lathe_bank_ff.lib $(ECO_BANK_VIEWS)/lathe_bank_tt.lib: $(ECO_BANK_VIEWS)/lathe_bank_%.lib: \
    $(ECO_BANK)/stamps/views.sha256
	@mkdir -p $(ECO_BANK_VIEWS)
	$(call eco_view_session,$*,$@)

eco_bank_views := $(foreach corner,ss ff tt,$(ECO_BANK_VIEWS)/lathe_bank_$(corner).lib) $(ECO_BANK_VIEWS)/lathe_bank.lef

# top round, on the bank's 850 MHz views
eco_gsu_inputs := eco/lathe_gsu_850.tcl $(eco_scripts) flow/lathe_gsu/settings.tcl \
  $(ECO_BUILD)/lathe_gsu_func_850.sdc $(GSU_BUILD)/route.odb $(eco_bank_views) \
  $(BUILD)/signoff/lathe_gsu/parasitics/FF.spef
eco_gsu_environment := CLK_PERIOD=$(ECO_PERIOD) GSU_BUILD=$(abspath $(ECO_GSU)) \
  GSU_SDC=$(abspath $(ECO_BUILD)/lathe_gsu_func_850.sdc) BANK_VIEWS=$(abspath $(ECO_BANK_VIEWS))

$(ECO_GSU)/stamps/eco.sha256: $(eco_gsu_inputs) eco-force
	$(eco_stamp)

$(ECO_GSU)/route.odb: $(ECO_GSU)/stamps/eco.sha256 | $(BUILD)/signoff/lathe_gsu/report.json
	@mkdir -p $(ECO_GSU)
	$(call eco_sessions,lathe_gsu,$(GSU_BUILD),$(eco_gsu_environment),$(ECO_GSU))

$(ECO_GSU)/final.def $(ECO_GSU)/final.v: $(ECO_GSU)/route.odb
	@test -f $@ || { echo "$@ is missing; remove $< and run the round again"; exit 1; }

# top GDS, merged with the bank's 850 MHz GDS as in the 820 MHz flow
eco_gsu_lefs := $(filter-out %/lathe_bank.lef,$(gsu_stream_lefs)) $(ECO_BANK_VIEWS)/lathe_bank.lef

$(ECO_GSU)/stamps/gds.sha256: flow/common/stream_gds.py $(ECO_GSU)/final.def $(ECO_BANK_VIEWS)/lathe_bank.lef \
    $(ECO_BANK)/final.gds eco-force
	$(eco_stamp)

$(ECO_GSU)/final.gds: $(ECO_GSU)/stamps/gds.sha256
	$(PYTHON) flow/common/stream_gds.py --top lathe_gsu --tech $(eco_platform)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(eco_gsu_lefs)) $(addprefix --gds ,$(gsu_stream_gds)) --allow-empty lathe_bank \
	  $(ECO_GSU)/final.def $(ECO_GSU)/top.gds > $(ECO_GSU)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_GSU)/gds.log; exit 1; }
	strm2gds --blend-mode=1 $(ECO_GSU)/top.gds+$(ECO_BANK)/final.gds $@ >> $(ECO_GSU)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_GSU)/gds.log; exit 1; }

# each round's netlist proved equal to the RTL, as the frozen netlist is, and to
# the frozen netlist itself, with the banks of the top compared at their pins
$(foreach level,lathe_bank lathe_gsu,$(eval $(call equivalence_rule,$(level),$(ECO_BUILD)/$(level)/equivalence,$(ECO_BUILD)/$(level)/final.v)))
$(eval $(call netlist_equivalence_rule,lathe_bank,$(ECO_BANK)/equivalence_frozen,$(BANK_BUILD)/final.v,$(ECO_BANK)/final.v,))
$(eval $(call netlist_equivalence_rule,lathe_gsu,$(ECO_GSU)/equivalence_frozen,$(GSU_BUILD)/final.v,$(ECO_GSU)/final.v,$(ECO_BANK_VIEWS)/lathe_bank_ss.lib))
lathe_bank-eco-equivalence: $(ECO_BANK)/equivalence/result.txt $(ECO_BANK)/equivalence_frozen/result.txt
lathe_gsu-eco-equivalence: $(ECO_GSU)/equivalence/result.txt $(ECO_GSU)/equivalence_frozen/result.txt

# the netlist proofs seen to fail on a netlist with one gate changed
lathe_bank-eco-equivalence-fault: $(ECO_BANK)/equivalence_frozen/fault/result.txt
lathe_gsu-eco-equivalence-fault: $(ECO_GSU)/equivalence_frozen/fault/result.txt

# A round that touched nothing must leave its level's layout and netlist exactly as
# they were, since sign-off's frozen check cannot compare a layout with itself.
# ECO_FINAL_LEVEL names the round's layout folder (the round's own by default).
define eco_unchanged_rule
ECO_FINAL_$(1) ?= $(2)
$(1)-eco-unchanged: $(2)/final.def $(2)/final.v
	@touched=$$$$(cut -d ' ' -f 2 $(2)/reports/eco_touched.txt 2> /dev/null | sort -u | grep -c .) || true; \
	if [ ! -f $(2)/reports/eco_touched.txt ]; then \
	  echo "FAIL $(1): $(2)/reports/eco_touched.txt is missing"; exit 1; \
	elif [ "$$$$touched" -gt 0 ]; then \
	  echo "$(1): the round touched $$$$touched instances, which sign-off's frozen check judges"; \
	elif cmp -s $(3)/final.def $$(ECO_FINAL_$(1))/final.def && cmp -s $(3)/final.v $$(ECO_FINAL_$(1))/final.v; then \
	  echo "PASS $(1): the round touched nothing, and its DEF and netlist equal those of $(3)"; \
	else \
	  echo "FAIL $(1): the round touched nothing, but $$(ECO_FINAL_$(1)) differs from $(3)"; exit 1; \
	fi
endef
$(eval $(call eco_unchanged_rule,lathe_bank,$(ECO_BANK),$(BANK_BUILD)))
$(eval $(call eco_unchanged_rule,lathe_gsu,$(ECO_GSU),$(GSU_BUILD)))

lathe_bank-eco: $(ECO_BANK)/final.gds $(eco_bank_views)
lathe_gsu-eco: $(ECO_GSU)/final.gds
eco: lathe_bank-eco lathe_gsu-eco

.PHONY: eco-force lathe_bank-eco lathe_gsu-eco eco lathe_bank-eco-equivalence lathe_gsu-eco-equivalence \
  lathe_bank-eco-unchanged lathe_gsu-eco-unchanged \
  lathe_bank-eco-equivalence-fault lathe_gsu-eco-equivalence-fault
