# The stage runner run_stage comes from tools/tools.mk, the layout and ECO rules from the
# flow and backend includes and eco/eco.mk, which come first.
VIEWS ?= $(BUILD)/views
GSU_ROUTED_VIEWS ?= $(GSU_BUILD)/views_routed
ECO_GSU_VIEWS := $(ECO_GSU)/views
DISCARD_GSU_VIEWS := $(DISCARD_GSU)/views
PIN_ORDER ?= doc/lathe_bank_pin_order.txt
# name of the revision that the level flows build, 820 or a derivative's
VIEWS_REVISION ?= 820

views_corners := ss tt ff
views_modes := func shift

# A session runs again when the content of its inputs changes, not their dates.
define views_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out views-force,$^); echo "$(strip $(1))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef


# abstract and timing models of the top, each corner in a session of its own
# $(call gsu_finish_rules,FOLDER,ENVIRONMENT,BANK VIEWS,SDC,LAYOUT,STAMP NOTE)
define gsu_finish_rules
$(5)/stamps/finish.sha256: $(gsu_flow)/finish.tcl $(gsu_common) flow/common/constraints.tcl $(4) \
    $(foreach corner,$(views_corners),$(3)/lathe_bank_$(corner).lib) $(5)/route.odb $(5)/final.spef views-force
	$$(call views_stamp,$(6))

$(1)/lathe_gsu_ss.lib $(1)/lathe_gsu.lef &: $(5)/stamps/finish.sha256
	@mkdir -p $(1)
	VIEW_CORNER=ss GSU_ROUTED_VIEWS=$(abspath $(1)) $(2) $$(call run_stage,$(gsu_flow)/finish.tcl,$(1)/ss.log) \
	  > /dev/null || { rm -f $(1)/lathe_gsu_ss.lib $(1)/lathe_gsu.lef; tail -n 20 $(1)/ss.log; exit 1; }

$(1)/lathe_gsu_tt.lib $(1)/lathe_gsu_ff.lib: $(1)/lathe_gsu_%.lib: $(5)/stamps/finish.sha256
	@mkdir -p $(1)
	VIEW_CORNER=$$* GSU_ROUTED_VIEWS=$(abspath $(1)) $(2) $$(call run_stage,$(gsu_flow)/finish.tcl,$(1)/$$*.log) \
	  > /dev/null || { rm -f $$@; tail -n 20 $(1)/$$*.log; exit 1; }
endef
$(eval $(call gsu_finish_rules,$(GSU_ROUTED_VIEWS),$(gsu_environment),$(gsu_bank_views),$(GSU_SDC),$(GSU_BUILD)))
$(eval $(call gsu_finish_rules,$(ECO_GSU_VIEWS),$(eco_gsu_environment),$(ECO_BANK_VIEWS), \
  $(ECO_BUILD)/lathe_gsu_func_850.sdc,$(ECO_GSU),period_ps $(ECO_PERIOD)))

$(eval $(call gsu_finish_rules,$(DISCARD_GSU_VIEWS),$(discard_gsu_environment),$(DISCARD_BANK_VIEWS), \
  $(ECO_BUILD)/lathe_gsu_func_850.sdc,$(DISCARD_GSU),period_ps $(ECO_PERIOD)))

lathe_gsu-routed-views: $(foreach corner,$(views_corners),$(GSU_ROUTED_VIEWS)/lathe_gsu_$(corner).lib)
lathe_gsu-eco-views: $(foreach corner,$(views_corners),$(ECO_GSU_VIEWS)/lathe_gsu_$(corner).lib)
lathe_gsu-discard-views: $(foreach corner,$(views_corners),$(DISCARD_GSU_VIEWS)/lathe_gsu_$(corner).lib)

# constraints by mode, resolved on the routed layout
# The port budgets count from a register that the SDC picks by its clock arrival, so
# each mode is read on the routed level with its parasitics and written out again.
# Both layout corners are loaded, as in the flow, so that the pick is the flow's.

# $(call views_sdc_rule,REVISION,LEVEL,MODE,SDC,ENVIRONMENT,LAYOUT,BANK VIEWS,STAMP NOTE)
define views_sdc_rule
$(VIEWS)/sessions/$(1)/$(2)_$(3).sha256: flow/common/write_sdc.tcl flow/$(2)/settings.tcl \
    flow/common/libraries.tcl flow/common/constraints.tcl $(4) $(6)/route.odb $(6)/final.spef \
    $(if $(7),$(foreach corner,ss ff,$(7)/lathe_bank_$(corner).lib)) views-force
	$$(call views_stamp,$(8))

$(VIEWS)/$(1)/$(2)/$(2)_$(3).sdc: $(VIEWS)/sessions/$(1)/$(2)_$(3).sha256
	@mkdir -p $$(@D)
	LAYOUT_SETTINGS=flow/$(2)/settings.tcl VIEW_SDC=$(abspath $(4)) VIEW_SDC_OUT=$(abspath $$@) $(5) \
	  $$(call run_stage,flow/common/write_sdc.tcl,$(VIEWS)/sessions/$(1)/$(2)_$(3).log) > /dev/null \
	  || { rm -f $$@; tail -n 20 $(VIEWS)/sessions/$(1)/$(2)_$(3).log; exit 1; }
endef
$(eval $(call views_sdc_rule,$(VIEWS_REVISION),lathe_bank,func,constraints/lathe_bank_func.sdc,$(bank_environment),$(BANK_BUILD)))
$(eval $(call views_sdc_rule,$(VIEWS_REVISION),lathe_bank,shift,constraints/lathe_bank_shift.sdc,$(bank_environment),$(BANK_BUILD)))
$(eval $(call views_sdc_rule,$(VIEWS_REVISION),lathe_gsu,func,constraints/lathe_gsu_func.sdc,$(gsu_environment),$(GSU_BUILD), \
  $(gsu_bank_views)))
$(eval $(call views_sdc_rule,$(VIEWS_REVISION),lathe_gsu,shift,constraints/lathe_gsu_shift.sdc,$(gsu_environment),$(GSU_BUILD), \
  $(gsu_bank_views)))
$(eval $(call views_sdc_rule,850,lathe_bank,func,$(ECO_BUILD)/lathe_bank_func_850.sdc,$(eco_bank_environment), \
  $(ECO_BANK),,period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,850,lathe_bank,shift,constraints/lathe_bank_shift.sdc,$(eco_bank_environment), \
  $(ECO_BANK),,period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,850,lathe_gsu,func,$(ECO_BUILD)/lathe_gsu_func_850.sdc,$(eco_gsu_environment), \
  $(ECO_GSU),$(ECO_BANK_VIEWS),period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,850,lathe_gsu,shift,constraints/lathe_gsu_shift.sdc,$(eco_gsu_environment), \
  $(ECO_GSU),$(ECO_BANK_VIEWS),period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,discard,lathe_bank,func,$(ECO_BUILD)/lathe_bank_func_850.sdc,$(discard_bank_environment), \
  $(DISCARD_BANK),,period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,discard,lathe_bank,shift,constraints/lathe_bank_shift.sdc,$(discard_bank_environment), \
  $(DISCARD_BANK),,period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,discard,lathe_gsu,func,$(ECO_BUILD)/lathe_gsu_func_850.sdc,$(discard_gsu_environment), \
  $(DISCARD_GSU),$(DISCARD_BANK_VIEWS),period_ps $(ECO_PERIOD)))
$(eval $(call views_sdc_rule,discard,lathe_gsu,shift,constraints/lathe_gsu_shift.sdc,$(discard_gsu_environment), \
  $(DISCARD_GSU),$(DISCARD_BANK_VIEWS),period_ps $(ECO_PERIOD)))

# hand-off folders, one a revision
# $(call views_level,REVISION,LEVEL,LAYOUT,ABSTRACTS)
define views_level
$(VIEWS)/$(1)/$(2)/$(2).gds: $(3)/final.gds
$(VIEWS)/$(1)/$(2)/$(2).v: $(3)/final.v
$(VIEWS)/$(1)/$(2)/$(2).spef: $(3)/final.spef
$(VIEWS)/$(1)/$(2)/$(2).lef: $(4)/$(2).lef
$(foreach corner,$(views_corners),$(VIEWS)/$(1)/$(2)/$(2)_$(corner).lib: $(4)/$(2)_$(corner).lib
)
views_$(1) += $(foreach name,$(2).gds $(2).v $(2).spef $(2).lef $(foreach corner,$(views_corners),$(2)_$(corner).lib) \
  $(foreach mode,$(views_modes),$(2)_$(mode).sdc),$(VIEWS)/$(1)/$(2)/$(name))
endef
$(eval $(call views_level,$(VIEWS_REVISION),lathe_bank,$(BANK_BUILD),$(BANK_ROUTED_VIEWS)))
$(eval $(call views_level,$(VIEWS_REVISION),lathe_gsu,$(GSU_BUILD),$(GSU_ROUTED_VIEWS)))
$(eval $(call views_level,850,lathe_bank,$(ECO_BANK),$(ECO_BANK_VIEWS)))
$(eval $(call views_level,850,lathe_gsu,$(ECO_GSU),$(ECO_GSU_VIEWS)))
$(eval $(call views_level,discard,lathe_bank,$(DISCARD_BANK),$(DISCARD_BANK_VIEWS)))
$(eval $(call views_level,discard,lathe_gsu,$(DISCARD_GSU),$(DISCARD_GSU_VIEWS)))

$(filter-out %.sdc,$(views_$(VIEWS_REVISION)) $(views_850) $(views_discard)):
	@mkdir -p $(@D)
	cp $< $@

views-$(VIEWS_REVISION): $(views_$(VIEWS_REVISION))
views-850: $(views_850)
views-discard: $(views_discard)
views: views-820 views-850 views-discard
	@du -b $(views_820) $(views_850) $(views_discard) | sed 's|$(VIEWS)/||'

# bank pin order against the floorplan's list and the routed abstracts of every revision
# Each LEF is turned into the committed file's lines: the edge that a pin's first shape
# touches, its layer, its place counted along the edge as pins.tcl counts it, and the
# shape's center in um.
PIN_ORDER_LEFS ?= $(BANK_ROUTED_VIEWS)/lathe_bank.lef $(ECO_BANK_VIEWS)/lathe_bank.lef $(DISCARD_BANK_VIEWS)/lathe_bank.lef


$(BANK_BUILD)/pin_order.txt: $(BANK_BUILD)/floorplan.odb
	@test -f $@ || { echo "$@ is missing; remove $< and run the floorplan again"; exit 1; }

pin-order: $(PIN_ORDER) $(BANK_BUILD)/pin_order.txt scripts/lef_pin_order.awk $(PIN_ORDER_LEFS)
	@mkdir -p $(VIEWS)/pin_order
	@grep -v '^#' $(PIN_ORDER) | LC_ALL=C sort > $(VIEWS)/pin_order/committed.txt
	@test -s $(VIEWS)/pin_order/committed.txt || { echo "FAIL: $(PIN_ORDER) lists no pins"; exit 1; }
	@grep -v '^#' $(BANK_BUILD)/pin_order.txt | LC_ALL=C sort | diff $(VIEWS)/pin_order/committed.txt - \
	  || { echo "FAIL: the floorplan's $(BANK_BUILD)/pin_order.txt differs from $(PIN_ORDER)"; exit 1; }
	@echo "pass: the floorplan's $(BANK_BUILD)/pin_order.txt equals $(PIN_ORDER)"
	@set -o pipefail; failed=0; index=0; \
	for lef in $(PIN_ORDER_LEFS); do \
	  index=$$((index + 1)); out=$(VIEWS)/pin_order/lef$$index.txt; \
	  if ! awk -f scripts/lef_pin_order.awk $$lef | sort -k1,1 -k2,2n \
	    | awk '{ print $$3, $$1, $$4, ++order[$$1], $$5, $$6 }' | LC_ALL=C sort > $$out; then \
	    echo "FAIL: $$lef could not be read"; failed=1; continue; \
	  fi; \
	  if diff $(VIEWS)/pin_order/committed.txt $$out > $$out.diff; then \
	    echo "pass: $$lef has the $$(wc -l < $$out) pins of $(PIN_ORDER) in their order"; \
	  else \
	    echo "FAIL: $$lef differs from $(PIN_ORDER) (< committed, > LEF)"; head -n 20 $$out.diff; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The check must fail on a LEF with clk and rst_n swapped, and on a missing LEF.
pin-order-cases: $(BANK_ROUTED_VIEWS)/lathe_bank.lef
	@mkdir -p $(VIEWS)/pin_order/cases
	awk 'FNR == 1 { pass++ } /^ *PIN / { pin = $$2 } /^ *END / { pin = "" } \
	  pass == 1 && /^ *RECT / && (pin == "clk" || pin == "rst_n") { shape[pin] = $$0 } \
	  pass == 2 && /^ *RECT / && pin == "clk" { $$0 = shape["rst_n"] } \
	  pass == 2 && /^ *RECT / && pin == "rst_n" { $$0 = shape["clk"] } \
	  pass == 2 { print }' $< $< > $(VIEWS)/pin_order/cases/swapped.lef
	@! cmp -s $< $(VIEWS)/pin_order/cases/swapped.lef || { echo "the swapped case equals its source"; exit 1; }
	@for lef in swapped missing; do \
	  log=$(VIEWS)/pin_order/cases/$$lef.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-order \
	    PIN_ORDER_LEFS=$(VIEWS)/pin_order/cases/$$lef.lef > $$log 2>&1; then \
	    echo "pin-order passed the bad case $$lef"; exit 1; \
	  fi; \
	  grep -m 1 -e "FAIL: .*$$lef.lef" -e "No rule to make target '.*$$lef.lef'" $$log | sed "s|^|$$lef: |" \
	    || { echo "pin-order failed the case $$lef for another reason, see $$log"; exit 1; }; \
	done

.PHONY: views-force views views-820 views-850 views-discard lathe_gsu-routed-views lathe_gsu-eco-views lathe_gsu-discard-views \
  pin-order pin-order-cases
