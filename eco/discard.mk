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
