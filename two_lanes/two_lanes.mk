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

# each level's final netlist proved equal to the derivative's RTL, scan held off
$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level),$(TWO_LANES_BUILD)/$(level)/equivalence,$(TWO_LANES_BUILD)/$(level)/final.v,$$(TWO_LANES_RTL_FILES_$(level)),$(TWO_LANES_BUILD))))
lathe_bank-two_lanes-equivalence: $(TWO_LANES_BANK)/equivalence/result.txt
lathe_gsu-two_lanes-equivalence: $(TWO_LANES_GSU)/equivalence/result.txt

# sign-off, the bank before the top, which reads the bank's run
signoff-lathe_bank-two_lanes: two-lanes-bank-backend two-lanes-src
	signoff run signoff/lathe_bank_two_lanes.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_bank-two_lanes $(SIGNOFF_FLAGS)

signoff-lathe_gsu-two_lanes: two-lanes-gsu-backend two-lanes-src
	signoff run signoff/lathe_gsu_two_lanes.toml -j $(THREADS) --out $(BUILD)/signoff/lathe_gsu-two_lanes $(SIGNOFF_FLAGS)

# hand-off views in $(BUILD)/views/two_lanes, and the bank's own pin order
TWO_LANES_PIN_ORDER := doc/lathe_bank_two_lanes_pin_order.txt
two-lanes-views:
	$(two_lanes_layout) VIEWS_REVISION=two_lanes views-two_lanes

two-lanes-pin-order:
	$(two_lanes_layout) PIN_ORDER=$(TWO_LANES_PIN_ORDER) VIEWS=$(BUILD)/views/two_lanes \
	  PIN_ORDER_LEFS=$(TWO_LANES_BANK)/views_routed/lathe_bank.lef pin-order

# The committed pin order is the floorplan's list, written by flow/lathe_bank/pins.tcl.
two-lanes-pin-order-file: two-lanes-bank-layout
	cp $(TWO_LANES_BANK)/pin_order.txt $(TWO_LANES_PIN_ORDER)

# scan shift through every chain and four-state reset, on the final netlists
SCAN_NETLISTS_lathe_bank-two_lanes ?= $(TWO_LANES_BANK)/final.v
SCAN_NETLISTS_lathe_gsu-two_lanes ?= $(TWO_LANES_GSU)/final.v $(TWO_LANES_BANK)/final.v
$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level)-two_lanes,$(level))))

TWO_LANES_RESET_RTL = $(TWO_LANES_RTL_FILES_lathe_gsu)
TWO_LANES_RESET_NETLISTS ?= $(TWO_LANES_GSU)/final.v $(TWO_LANES_BANK)/final.v
$(eval $(call reset_rules,$(CHECKS)/reset-two_lanes,TWO_LANES_RESET_RTL,TWO_LANES_RESET_NETLISTS))

reset-xcheck-two_lanes: $(CHECKS)/reset-two_lanes/result.txt

# the project's own layout checks on the derivative's sign-off runs
TWO_LANES_SIGNOFF_lathe_bank ?= $(BUILD)/signoff/lathe_bank-two_lanes
TWO_LANES_SIGNOFF_lathe_gsu ?= $(BUILD)/signoff/lathe_gsu-two_lanes
# the derivative's bound on the bank's insertion delay at SS, in ps (specification,
# section Two-lane derivative)
TWO_LANES_INSERTION_LIMIT ?= 215
own-checks-two_lanes:
	CLK_PERIOD=$(TWO_LANES_PERIOD) $(MAKE) --no-print-directory own-checks INSERTION_LIMIT=$(TWO_LANES_INSERTION_LIMIT) \
	  SIGNOFF_OUT_lathe_bank=$(TWO_LANES_SIGNOFF_lathe_bank) SIGNOFF_OUT_lathe_gsu=$(TWO_LANES_SIGNOFF_lathe_gsu) \
	  ROUTED_BANK_DEF=$(TWO_LANES_BANK)/final.def PLACED_TOP_DEF=$(TWO_LANES_GSU)/place.def \
	  BANK_ABSTRACT=$(TWO_LANES_BANK)/views_routed/lathe_bank.lef LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-two_lanes

handoff-clock-two_lanes:
	CLK_PERIOD=$(TWO_LANES_PERIOD) $(MAKE) --no-print-directory handoff-clock HANDOFF_VIEWS=$(BUILD)/views/two_lanes \
	  HANDOFF_BANK_VIEWS=$(TWO_LANES_BANK)/views_routed SIGNOFF_OUT_lathe_gsu=$(TWO_LANES_SIGNOFF_lathe_gsu) \
	  LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-two_lanes

# the top's hold and repair buffers by class, a report
two-lanes-buffer-classes:
	$(MAKE) --no-print-directory buffer-classes SIGNOFF_OUT_lathe_gsu=$(TWO_LANES_SIGNOFF_lathe_gsu) \
	  BANK_ABSTRACT=$(TWO_LANES_BANK)/views_routed/lathe_bank.lef LAYOUT_CHECKS_OUT=$(BUILD)/checks/layout-two_lanes

# edge checks on the derivative's RTL and testbench
sim-edges-two_lanes: two-lanes-src
	$(MAKE) --no-print-directory sim-edges SIM_DESIGN=designs/lathe_gsu_two_lanes.json EDGE_OUT=$(BUILD)/sim_edges-two_lanes \
	  EDGE_CHECKS="$(patsubst tb/%,$(TWO_LANES_SRC)/tb/%,$(EDGE_CHECKS))" \
	  SIM_MODELS="$(patsubst tb/%,$(TWO_LANES_SRC)/tb/%,$(SIM_MODELS))"

.PHONY: lathe_bank-two_lanes-equivalence lathe_gsu-two_lanes-equivalence signoff-lathe_bank-two_lanes \
  signoff-lathe_gsu-two_lanes two-lanes-views two-lanes-pin-order two-lanes-pin-order-file reset-xcheck-two_lanes \
  own-checks-two_lanes handoff-clock-two_lanes sim-edges-two_lanes

# Surviving mutant 105 of the top's mutant run proved equal to lane 1's sweep queue at the
# Adam lanes' latency. MUTANT_PROOF_SRC points the check at another patched copy, which then
# is not rebuilt, and MUTANT_PROOF_PATCH at another mutant.
MUTANT_PROOF_SRC ?= $(TWO_LANES_SRC)
MUTANT_PROOF_OUT ?= $(TWO_LANES_BUILD)/mutant_proof
MUTANT_PROOF_PATCH ?= tests/cases/mutant_105.patch
MUTANT_PROOF_TIMEOUT ?= 120
mutant_proof_rtl := tb/models/ICGx1_ASAP7_75t_R.v rtl/common/lathe_clock_gate.sv \
  rtl/bank/lathe_sweep_control.sv rtl/bank/lathe_adam_lane.sv $(RTL_ARITH)

mutant-proof-two_lanes: $(if $(filter $(TWO_LANES_SRC),$(MUTANT_PROOF_SRC)),two-lanes-src)
	@rm -rf $(MUTANT_PROOF_OUT) && mkdir -p $(MUTANT_PROOF_OUT)
	cp $(addprefix $(MUTANT_PROOF_SRC)/,$(mutant_proof_rtl)) tests/formal/sweep_queue_miter.sv \
	  tests/formal/sweep_queue_check.v $(MUTANT_PROOF_OUT)

# mutant copy under its own module name
# patch refuses an output path through a link, such as a build folder that is one
	patch --no-backup-if-mismatch -s -o - $(MUTANT_PROOF_OUT)/lathe_sweep_control.sv \
	  < $(MUTANT_PROOF_PATCH) > $(MUTANT_PROOF_OUT)/mutant.sv
	! cmp -s $(MUTANT_PROOF_OUT)/mutant.sv $(MUTANT_PROOF_OUT)/lathe_sweep_control.sv
	sed 's/^module lathe_sweep_control\b/module lathe_sweep_control_mutant/' \
	  $(MUTANT_PROOF_OUT)/mutant.sv > $(MUTANT_PROOF_OUT)/lathe_sweep_control_mutant.sv

# the queue's latency as lathe_bank sets it
	latency=$$(sed -n 's/^ *localparam int ADAM_LATENCY = \([0-9]*\);.*/\1/p' $(MUTANT_PROOF_SRC)/rtl/bank/lathe_bank.sv); \
	  test -n "$$latency" && sed "s/@LATENCY@/$$latency/" tests/formal/sweep_queue.sby > $(MUTANT_PROOF_OUT)/sweep_queue.sby

	(cd $(MUTANT_PROOF_OUT) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f sweep_queue.sby prove > sby.log 2>&1); \
	  status=$$?; grep ' summary: \| DONE ' $(MUTANT_PROOF_OUT)/sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_OUT)/sby.log

.PHONY: mutant-proof-two_lanes
