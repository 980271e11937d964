# scan shift and four-state reset simulations
# Needs the variables of tools.mk, so it is included after it.
CHECKS ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800

# cell models
# The kit has Verilog models of the RVT cells alone. The LVT and SLVT cells
# have the same functions, so renamed copies serve for them.
CHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS_RVT := $(addprefix $(CHECK_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CHECK_CELLS := $(CHECK_CELLS_RVT) $(CHECK_CELL_DIR)/empty.v $(CHECKS)/cells/asap7sc7p5t_LVT.v $(CHECKS)/cells/asap7sc7p5t_SLVT.v

$(CHECKS)/cells/asap7sc7p5t_LVT.v: $(CHECK_CELLS_RVT)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(CHECKS)/cells/asap7sc7p5t_SLVT.v: $(CHECK_CELLS_RVT)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

# one run: top, sources, extra arguments, log
check_sim = timeout $(CHECK_TIMEOUT) $(POPPY_SIM) --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(CHECK_CELLS)) $(3) \
  > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

# scan shift
# Chains are traced in the netlist first. The bench then shifts through every
# chain with scan_en at 1, both clocks at 10 ns and every other input unknown.
SCAN_NETLISTS_lathe_bank ?= $(BUILD)/lathe_bank/place.v
SCAN_NETLISTS_lathe_gsu ?= $(BUILD)/lathe_gsu/place.v $(BUILD)/lathe_bank/place.v
SCAN_TRACE_lathe_gsu := --bank-order
SCAN_SRAMS := tb/lathe_tb_monitor_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
scan_bench = tests/scan/lathe_scan_shift.sv tests/scan/$(1)_scan_tb.sv

# $(call scan_rule,NAME,LEVEL) checks the netlists SCAN_NETLISTS_NAME of LEVEL in $(CHECKS)/scan/NAME
define scan_rule
$(CHECKS)/scan/$(1)/result.txt: $$(SCAN_NETLISTS_$(1)) scripts/scan_chains.py $(call scan_bench,$(2)) $(SCAN_SRAMS) \
    $(CHECK_CELLS)
	@rm -f $$@ && mkdir -p $$(@D)
	$(PYTHON) scripts/scan_chains.py --top $(2) $$(SCAN_TRACE_$(2)) --table $$(@D)/chains.txt --plusargs $$(@D)/chains.f \
	  $$(SCAN_NETLISTS_$(1)) > $$(@D)/trace.log 2>&1 || { cat $$(@D)/trace.log; exit 1; }
	@cat $$(@D)/trace.log
	$$(call check_sim,$(2)_scan_tb,$(call scan_bench,$(2)) $$(SCAN_NETLISTS_$(1)) $(SCAN_SRAMS),-f $$(@D)/chains.f,$$(@D)/sim.log)
	@! grep -E 'SCAN (MISMATCH|FAIL)' $$(@D)/sim.log
	@grep '^SCAN PASS' $$(@D)/sim.log > $$@.part || { tail -n 20 $$(@D)/sim.log; exit 1; }
	@cat $$(@D)/chains.txt >> $$@.part && sha256sum $$(SCAN_NETLISTS_$(1)) >> $$@.part && mv $$@.part $$@
	@cat $$@

scan-$(1): $(CHECKS)/scan/$(1)/result.txt

# The netlist copy has one SI pin moved to the net of the next SI in the file.
# The trace must fail on it, and so must the shift with the good chain table.
scan-$(1)-cases: $(CHECKS)/scan/$(1)/result.txt
	@mkdir -p $(CHECKS)/scan/$(1)/cases
	awk -v pin=$$(SCAN_BREAK_$(2)) 'NR == FNR { if (/\.SI\(/ && ++seen == pin + 1) { match($$$$0, /\.SI\([^)]*\)/); \
	  net = substr($$$$0, RSTART, RLENGTH) } next } /\.SI\(/ && ++count == pin { sub(/\.SI\([^)]*\)/, net) } 1' \
	  $$(firstword $$(SCAN_NETLISTS_$(1))) $$(firstword $$(SCAN_NETLISTS_$(1))) > $(CHECKS)/scan/$(1)/cases/broken.v
	@! cmp -s $$(firstword $$(SCAN_NETLISTS_$(1))) $(CHECKS)/scan/$(1)/cases/broken.v
	@if $(PYTHON) scripts/scan_chains.py --top $(2) $$(SCAN_TRACE_$(2)) --table $(CHECKS)/scan/$(1)/cases/chains.txt \
	  --plusargs $(CHECKS)/scan/$(1)/cases/chains.f $(CHECKS)/scan/$(1)/cases/broken.v $$(wordlist 2,9,$$(SCAN_NETLISTS_$(1))) \
	  > $(CHECKS)/scan/$(1)/cases/trace.log 2>&1; then echo "trace passed the broken chain"; exit 1; fi
	@echo "trace: $$$$(grep -m 1 FAIL $(CHECKS)/scan/$(1)/cases/trace.log)"
	@if timeout $(CHECK_TIMEOUT) $(POPPY_SIM) --top $(2)_scan_tb --seed $(SIM_SEED) $(call scan_bench,$(2)) \
	  $(CHECKS)/scan/$(1)/cases/broken.v $$(wordlist 2,9,$$(SCAN_NETLISTS_$(1))) $(SCAN_SRAMS) $(addprefix -v ,$(CHECK_CELLS)) \
	  -f $(CHECKS)/scan/$(1)/chains.f > $(CHECKS)/scan/$(1)/cases/sim.log 2>&1; then echo "shift passed the broken chain"; exit 1; fi
	@grep -q '^SCAN FAIL' $(CHECKS)/scan/$(1)/cases/sim.log || { tail -n 20 $(CHECKS)/scan/$(1)/cases/sim.log; exit 1; }
	@echo "shift: $$$$(grep -m 1 'SCAN MISMATCH' $(CHECKS)/scan/$(1)/cases/sim.log), $$$$(grep '^SCAN FAIL' $(CHECKS)/scan/$(1)/cases/sim.log)"

.PHONY: scan-$(1) scan-$(1)-cases
endef
SCAN_BREAK_lathe_bank ?= 1000
SCAN_BREAK_lathe_gsu ?= 100
$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level),$(level))))

# four-state reset
# The top starts unknown, with data and scan inputs unknown throughout. Test
# both resets from the start, then each alone after them. The RTL's own
# assertions are dropped here, because some compare the unknown data that an
# empty lane slot holds. The bench checks them with known data.
RESET_TESTS := both core ring core_after ring_after
RESET_NETLISTS ?= $(BUILD)/lathe_gsu/place.v $(BUILD)/lathe_bank/place.v
RESET_BENCH := tests/reset/lathe_reset_monitor_pkg.sv tests/reset/lathe_reset_sram.sv tests/reset/lathe_reset_tb.sv
RESET_RTL = $(RTL_FILES_lathe_gsu)
RESET_OPTIONS_rtl := --no-assert
RESET_OPTIONS_netlist :=

# $(call reset_rule,FOLDER,FILES VARIABLE,FORM,TEST)
define reset_rule
$(1)/$(3)_$(4).log: $$($(2)) $(RESET_BENCH) $(CHECK_CELLS)
	@rm -f $$@ && mkdir -p $$(@D)
	$$(call check_sim,lathe_reset_tb,$(RESET_BENCH) $$($(2)),$$(RESET_OPTIONS_$(3)) +test=$(4),$$@.part)
	@! grep -E 'RESET (MISMATCH|FAIL)|X SRAM' $$@.part
	@grep -q '^RESET PASS $(4)$$$$' $$@.part || { tail -n 20 $$@.part; exit 1; }
	@mv $$@.part $$@
endef

# $(call reset_rules,FOLDER,RTL FILES VARIABLE,NETLISTS VARIABLE) runs every test on both forms
define reset_rules
$(foreach test,$(RESET_TESTS),$(eval $(call reset_rule,$(1),$(2),rtl,$(test)))$(eval $(call reset_rule,$(1),$(3),netlist,$(test))))
$(1)/result.txt: $(foreach form,rtl netlist,$(foreach test,$(RESET_TESTS),$(1)/$(form)_$(test).log))
	@for log in $$^; do echo "$$$$(basename $$$$log .log | tr _ ' ' | sed 's/ after/_after/'): $$$$(grep -m 1 ' SRAMs$$$$' $$$$log | cut -d ' ' -f 2-), pass"; done > $$@.part
	@sha256sum $$($(3)) >> $$@.part
	@mv $$@.part $$@
	@cat $$@
endef
$(eval $(call reset_rules,$(CHECKS)/reset,RESET_RTL,RESET_NETLISTS))

reset-xcheck: $(CHECKS)/reset/result.txt

# Two RTL copies, one with the lanes' req_ready register left without its reset
# and one with SRAM wrappers that ignore the reset. The check must fail on both.
# case name, original file, sed script
define reset_case_rule
reset-xcheck-case-$(1): $(CHECKS)/reset/result.txt
	@mkdir -p $(CHECKS)/reset/cases/$(1)
	sed '$(3)' $(2) > $(CHECKS)/reset/cases/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(CHECKS)/reset/cases/$(1)/$(notdir $(2))
	@if timeout $(CHECK_TIMEOUT) $(POPPY_SIM) --top lathe_reset_tb --seed $(SIM_SEED) $(RESET_BENCH) \
	  $$(filter-out $(2),$$(RTL_FILES_lathe_gsu)) $(CHECKS)/reset/cases/$(1)/$(notdir $(2)) \
	  $(addprefix -v ,$(CHECK_CELLS)) $(RESET_OPTIONS_rtl) +test=both > $(CHECKS)/reset/cases/$(1).log 2>&1; then \
	  echo "check passed the bad case $(1)"; exit 1; \
	fi
	@grep -q '^RESET FAIL' $(CHECKS)/reset/cases/$(1).log || { tail -n 20 $(CHECKS)/reset/cases/$(1).log; exit 1; }
	@echo "$(1): $$$$(grep -m 1 -E 'RESET MISMATCH|X SRAM' $(CHECKS)/reset/cases/$(1).log)"
endef
$(eval $(call reset_case_rule,ready,rtl/top/lathe_lane_buffer.sv,/if (!ready_rst_n)/$(comma)/else/{/if (!ready_rst_n)/d;/in_ready <= 1.b0;/d;/^ *else$$$$/d}))
$(eval $(call reset_case_rule,sram,rtl/bank/lathe_sram_256x128.sv,s/assign allowed = ~rst & ~test_enable;/assign allowed = ~test_enable;/))

reset-xcheck-cases: reset-xcheck-case-ready reset-xcheck-case-sram

.PHONY: reset-xcheck reset-xcheck-cases reset-xcheck-case-ready reset-xcheck-case-sram
