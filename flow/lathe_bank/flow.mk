BUILD ?= build
BANK_BUILD ?= $(BUILD)/lathe_bank
BANK_NETLIST ?= $(BANK_BUILD)/synth/lathe_bank.v
BANK_SDC ?= constraints/lathe_bank_func.sdc
OPENROAD ?= openroad

bank_flow := flow/lathe_bank
# A derivative adds its own settings files (BANK_DERIVATIVE_FILES).
bank_common := $(bank_flow)/settings.tcl flow/common/libraries.tcl $(BANK_DERIVATIVE_FILES)
bank_floorplan_inputs := $(bank_flow)/floorplan.tcl $(bank_flow)/band.tcl $(bank_flow)/pins.tcl flow/common/scan_swap.tcl \
  $(bank_common) $(BANK_NETLIST)
bank_pdn_inputs := $(bank_flow)/pdn.tcl $(bank_common) $(BANK_BUILD)/floorplan.odb
bank_place_inputs := $(bank_flow)/place.tcl $(bank_common) flow/common/constraints.tcl \
  flow/common/scan_stitch.tcl flow/common/checks.tcl flow/common/report.tcl $(BANK_SDC) $(BANK_BUILD)/pdn.odb
bank_environment := BANK_BUILD=$(abspath $(BANK_BUILD)) BANK_NETLIST=$(abspath $(BANK_NETLIST)) \
  BANK_SDC=$(abspath $(BANK_SDC))

# A stage runs again when the content of its inputs changes, not their dates: its
# stamp holds their hashes and is rewritten only when they differ.
define bank_stage
$(BANK_BUILD)/stamps/$(1).sha256: $$(bank_$(1)_inputs) lathe_bank-force
	@mkdir -p $$(@D)
	@sha256sum $$(bank_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BANK_BUILD)/$(1).odb: $(BANK_BUILD)/stamps/$(1).sha256
	$(bank_environment) $$(call run_stage,$(bank_flow)/$(1).tcl,$(BANK_BUILD)/$(1).log) > /dev/null \
	  || { rm -f $$@; tail -n 20 $(BANK_BUILD)/$(1).log; exit 1; }

lathe_bank-$(1): $(BANK_BUILD)/$(1).odb
endef
$(foreach stage,floorplan pdn place,$(eval $(call bank_stage,$(stage))))

# picture of the placed bank
$(BANK_BUILD)/placed.png: $(BANK_BUILD)/place.odb flow/common/image.tcl
	LAYOUT_SETTINGS=$(bank_flow)/settings.tcl IMAGE_STAGE=place IMAGE_NAME=placed.png QT_QPA_PLATFORM=offscreen \
	  $(bank_environment) $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(BANK_BUILD)/image.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/image.log; exit 1; }

# floorplan and scan targets on the placed bank (BANK_FLOORPLAN_CHECK: a derivative's options)
$(BANK_BUILD)/check_floorplan.txt: $(BANK_BUILD)/place.odb scripts/check_floorplan.py
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BANK_BUILD)/place.def $(BANK_FLOORPLAN_CHECK) > $@.part 2>&1 \
	  || { grep -v '^\[' $@.part; exit 1; }
	@mv $@.part $@
	@grep -v '^\[' $@

# The check must fail on a turned SRAM, a pin on the wrong edge and a missing file.
lathe_bank-check-cases: $(BANK_BUILD)/place.odb scripts/check_floorplan.py
	@mkdir -p $(BANK_BUILD)/cases
	sed '0,/fakeram_256x64 + FIXED \(.*\) N ;/s//fakeram_256x64 + FIXED \1 FN ;/' \
	  $(BANK_BUILD)/place.def > $(BANK_BUILD)/cases/turned.def
	sed '/^    - rsp_valid + NET/,/;$$/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 250 \1 )/' \
	  $(BANK_BUILD)/place.def > $(BANK_BUILD)/cases/moved_pin.def
	@for case in turned moved_pin missing; do \
	  if $(OPENROAD) -python -exit scripts/check_floorplan.py $(BANK_BUILD)/cases/$$case.def \
	    > $(BANK_BUILD)/cases/$$case.log 2>&1; then \
	    echo "check passed the bad case $$case"; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m 1 FAIL $(BANK_BUILD)/cases/$$case.log)"; \
	done

lathe_bank-layout: $(BANK_BUILD)/place.odb $(BANK_BUILD)/placed.png $(BANK_BUILD)/check_floorplan.txt

.PHONY: lathe_bank-force lathe_bank-floorplan lathe_bank-pdn lathe_bank-place lathe_bank-layout lathe_bank-check-cases

# views of the bank for the top
# Each corner's timing model comes from a session of its own, one after the other, and
# the slow one also writes the abstract. Later they come from the routed bank
# (BANK_VIEW_SOURCE).
BANK_VIEW_SOURCE ?= place
BANK_VIEWS ?= $(BANK_BUILD)/views
bank_views_inputs := $(bank_flow)/abstract.tcl $(bank_flow)/clock_mean.tcl $(bank_common) flow/common/constraints.tcl $(BANK_SDC) \
  $(BANK_BUILD)/$(BANK_VIEW_SOURCE).odb
bank_view_session = VIEW_CORNER=$(1) VIEW_SOURCE=$(BANK_VIEW_SOURCE) BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
  $(bank_environment) $(call run_stage,$(bank_flow)/abstract.tcl,$(BANK_VIEWS)/$(1).log) > /dev/null \
  || { rm -f $(2); tail -n 20 $(BANK_VIEWS)/$(1).log; exit 1; }

$(BANK_BUILD)/stamps/views.sha256: $(bank_views_inputs) lathe_bank-force
	@mkdir -p $(@D)
	@sha256sum $(bank_views_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK_VIEWS)/lathe_bank_ss.lib $(BANK_VIEWS)/lathe_bank.lef &: $(BANK_BUILD)/stamps/views.sha256
	@mkdir -p $(BANK_VIEWS)
	$(call bank_view_session,ss,$(BANK_VIEWS)/lathe_bank_ss.lib $(BANK_VIEWS)/lathe_bank.lef)

$(BANK_VIEWS)/lathe_bank_ff.lib: $(BANK_BUILD)/stamps/views.sha256 | $(BANK_VIEWS)/lathe_bank_ss.lib
	@mkdir -p $(BANK_VIEWS)
	$(call bank_view_session,ff,$@)

$(BANK_VIEWS)/lathe_bank_%_clock.txt: $(BANK_VIEWS)/lathe_bank_%.lib
	@test -f $@ || { echo "$@ is missing; remove $< and write the views again"; exit 1; }

lathe_bank-views: $(BANK_VIEWS)/lathe_bank.lef $(BANK_VIEWS)/lathe_bank_ss.lib $(BANK_VIEWS)/lathe_bank_ff.lib

.PHONY: lathe_bank-views
