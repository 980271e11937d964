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
