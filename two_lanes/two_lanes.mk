# The two-lane derivative: ADAM_LANES = 2 in every bank and the discard revision's
# function, laid out anew at 850 MHz. Its RTL and testbench are the discard
# revision's patched copy with the patches of two_lanes/ applied on top.
TWO_LANES_BUILD ?= $(BUILD)/two_lanes
TWO_LANES_SRC := $(TWO_LANES_BUILD)/src
TWO_LANES_BANK := $(TWO_LANES_BUILD)/lathe_bank
TWO_LANES_GSU := $(TWO_LANES_BUILD)/lathe_gsu
TWO_LANES_PERIOD := 1176.4

TWO_LANES_PATCHES := $(DISCARD_PATCHES) two_lanes/rtl.patch $(wildcard two_lanes/tb.patch)
TWO_LANES_RTL_FILES_lathe_bank := $(addprefix $(TWO_LANES_SRC)/,$(RTL_FILES_lathe_bank))
TWO_LANES_RTL_FILES_lathe_gsu := $(addprefix $(TWO_LANES_SRC)/,$(RTL_FILES_lathe_gsu))

# patched copy
$(addprefix $(TWO_LANES_SRC)/,$(discard_copied)) &: $(TWO_LANES_PATCHES) $(discard_copied)
	@rm -rf $(TWO_LANES_SRC) && mkdir -p $(TWO_LANES_SRC)
	cp --parents $(discard_copied) $(TWO_LANES_SRC)
	for patch in $(TWO_LANES_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(TWO_LANES_SRC) < $$patch || exit 1; \
	done

two-lanes-src: $(addprefix $(TWO_LANES_SRC)/,$(discard_copied))

# synthesis at 850 MHz, with the settings of the released levels
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level),$(TWO_LANES_BUILD),$$(TWO_LANES_RTL_FILES_$(level)))))

two-lanes-synth: $(foreach level,$(LEVELS),$(TWO_LANES_BUILD)/$(level)/synth/$(level).v)

.PHONY: two-lanes-src two-lanes-synth

# Layout runs the released levels' flow in a make of its own, pointed at the derivative's
# folders, netlists, period and settings files. The settings files are read after the
# released levels' own and replace what they name.
two_lanes_layout := $(MAKE) --no-print-directory CLK_PERIOD=$(TWO_LANES_PERIOD) \
  BANK_BUILD=$(TWO_LANES_BANK) BANK_NETLIST=$(TWO_LANES_BANK)/synth/lathe_bank.v \
  BANK_VIEWS=$(TWO_LANES_BANK)/views BANK_ROUTED_VIEWS=$(TWO_LANES_BANK)/views_routed \
  BANK_DERIVATIVE_SETTINGS=$(abspath two_lanes/lathe_bank_settings.tcl) \
  BANK_DERIVATIVE_FILES="two_lanes/lathe_bank_settings.tcl two_lanes/lathe_bank_band.tcl" \
  BANK_FLOORPLAN_CHECK="--lanes 2" \
  GSU_BUILD=$(TWO_LANES_GSU) GSU_NETLIST=$(TWO_LANES_GSU)/synth/lathe_gsu.v \
  GSU_DERIVATIVE_SETTINGS=$(abspath two_lanes/lathe_gsu_settings.tcl) \
  GSU_DERIVATIVE_FILES=two_lanes/lathe_gsu_settings.tcl

two-lanes-bank-layout:
	$(two_lanes_layout) lathe_bank-layout

two-lanes-bank-backend:
	$(two_lanes_layout) lathe_bank-backend

two-lanes-gsu-layout: two-lanes-bank-backend
	$(two_lanes_layout) lathe_gsu-layout

two-lanes-gsu-backend: two-lanes-bank-backend
	$(two_lanes_layout) lathe_gsu-backend

# a stage of either level by its released target name, for example TWO_LANES_TARGET=lathe_bank-cts
two-lanes-target:
	$(two_lanes_layout) $(TWO_LANES_TARGET)

.PHONY: two-lanes-bank-layout two-lanes-bank-backend two-lanes-gsu-layout two-lanes-gsu-backend two-lanes-target
