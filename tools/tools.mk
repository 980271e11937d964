THREADS ?= 8
BUILD ?= build
PYTHON ?= python3

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

LEVELS := lathe_bank lathe_gsu

# rtl file lists
RTL_COMMON ?= $(sort $(wildcard rtl/common/*.sv))
RTL_ARITH ?= $(sort $(wildcard rtl/arith/*.sv))
RTL_BANK ?= $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP ?= $(sort $(wildcard rtl/top/*.sv))
RTL_FILES_lathe_bank ?= $(RTL_COMMON) $(RTL_ARITH) $(RTL_BANK)
RTL_FILES_lathe_gsu ?= $(RTL_COMMON) $(RTL_ARITH) $(RTL_BANK) $(RTL_TOP)

# synthesis
# The netlist, reports and the stages for the equivalence check land in
# $(BUILD)/LEVEL/synth. The top reads the bank as a black box. Synthesis aims at
# the 850 MHz period, so that the 820 MHz layout keeps the margin that the later
# timing ECO needs. An SDC line that synthesis could not apply only warns there
# (SDC-002), so the rule fails on it.
SYNTH_CLK_PERIOD ?= 1176.4
# $(call synthesis_rule,LEVEL,BUILD FOLDER,RTL FILES)
define synthesis_rule
$(2)/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1)_func.sdc $(3)
	@mkdir -p $$(@D)
	CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(GATESYN) tools/synth.tcl $(1) $$(@D) constraints/$(1)_func.sdc $(THREADS) $(3) \
	  > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }
	@! grep "SDC-002" $$(@D)/synth.log || { rm -f $$@; exit 1; }
	@grep -h "\[FLOW-040\]" $$(@D)/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level),$(BUILD),$$(RTL_FILES_$(level)))))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)

# place and route
# A stage script runs as $(LAYPNR_RUN) SCRIPT; its log goes beside the stage's outputs.
LAYPNR_RUN = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)
laypnr_stage = $(LAYPNR_RUN) -log $(2) $(1)
# the layout scripts call the stage runner by this neutral name
run_stage = $(call laypnr_stage,$(1),$(2))
# and source the router's own settings for a stage from LAYOUT_HOOKS/STAGE.tcl
export LAYOUT_HOOKS := $(abspath tools/hooks)

# simulation
# The simulator runs the testbench of a design description once for each entry of
# its plusargs, with the models of tb/models and the kit's for other cells. Every
# run must end in BENCH PASS. The bench's timescale is given, since at the
# simulator's default whole-nanosecond precision both edges of a 1.2195 ns cycle
# can fall on one instant.
SIM_DESIGN ?= design.json
SIM_SEED ?= 1
SIM_MODELS ?= $(sort $(wildcard tb/models/*.v tb/models/*.sv)) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POPPY_SIM = $(POPPY) sim --threads $(THREADS) -nospecify
sim_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SIM_DESIGN)")); b = d["bench"]; print($(1))')

$(BUILD)/sim/sim.log: $(SIM_DESIGN) $(RTL_FILES_lathe_gsu) $(wildcard tb/*.sv tb/models/*)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' \
	  | while read -r args; do \
	    echo "run $$args"; \
	    $(POPPY_SIM) --top $(call sim_design,b["top"]) --seed $(SIM_SEED) --timescale $(call sim_design,b["timescale"]) \
	      $(call sim_design,"".join("-I" + i + " " for i in d["inc"] + b["inc"])) \
	      $(call sim_design," ".join(d["files"] + [f for f in b["files"] if f not in d["files"]])) \
	      $(SIM_MODELS) $$args +period_ns=$(call sim_design,d["clocks"][0]["period_ns"]) < /dev/null || exit 1; \
	  done > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	@runs=$$(grep -c '^run ' $@.part); passes=$$(grep -c '^BENCH PASS' $@.part); \
	  if grep -q 'BENCH FAIL' $@.part || [ "$$passes" -ne "$$runs" ]; then \
	    grep -B 5 'BENCH FAIL' $@.part | tail -n 30; echo "$$passes of $$runs runs passed"; exit 1; \
	  fi
	@mv $@.part $@

sim: $(BUILD)/sim/sim.log

# edge checks
# A few runs of the testbench with tb/checks bound into every bank, which fail
# when a dirty flag or a registered bank output changes away from a rising edge.
# Sign-off refuses a testbench that names signals inside the design, so these
# checkers stay out of the design description. EDGE_RTL points the runs at
# another copy of the RTL tree.
EDGE_RTL ?= .
EDGE_OUT ?= $(BUILD)/sim_edges
EDGE_RUNS ?= +test=workload|+test=random +seed=1|+test=sweep_reset +seed=4
EDGE_CHECKS ?= $(sort $(wildcard tb/checks/*.sv))
EDGE_RTL_FILES = $(addprefix $(EDGE_RTL)/,$(call sim_design," ".join(d["files"])))

$(EDGE_OUT)/sim.log: $(SIM_DESIGN) $(EDGE_RTL_FILES) $(EDGE_CHECKS) $(wildcard tb/*.sv tb/models/*)
	@mkdir -p $(@D)
	echo '$(EDGE_RUNS)' | tr '|' '\n' | while read -r args; do \
	    echo "run $$args"; \
	    $(POPPY_SIM) --top $(call sim_design,b["top"]) --seed $(SIM_SEED) --timescale $(call sim_design,b["timescale"]) \
	      $(call sim_design,"".join("-I" + i + " " for i in d["inc"] + b["inc"])) \
	      $(EDGE_RTL_FILES) $(call sim_design," ".join(f for f in b["files"] if f not in d["files"])) \
	      $(EDGE_CHECKS) $(SIM_MODELS) $$args +period_ns=$(call sim_design,d["clocks"][0]["period_ns"]) < /dev/null || exit 1; \
	  done > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	@runs=$$(grep -c '^run ' $@.part); passes=$$(grep -c '^BENCH PASS' $@.part); \
	  checked=$$(awk '/^run /{ if (seen) n++; seen = 0 } /^EDGE PASS/{ seen = 1 } END { if (seen) n++; print n + 0 }' $@.part); \
	  if grep -q 'BENCH FAIL\|EDGE FAIL' $@.part || [ "$$passes" -ne "$$runs" ] || [ "$$checked" -ne "$$runs" ]; then \
	    grep 'BENCH FAIL\|EDGE FAIL' $@.part | head -n 20; \
	    echo "$$passes of $$runs runs ended in BENCH PASS, $$checked of $$runs ran the edge checks"; exit 1; \
	  fi
	@echo "$$(grep -c '^EDGE PASS' $@.part) edge checkers passed in $$(grep -c '^run ' $@.part) runs"
	@mv $@.part $@

sim-edges: $(EDGE_OUT)/sim.log

# equivalence
# eqcheck proves a placed netlist (scan flops swapped in) against the RTL with
# scan_en held at 0. Scan outputs leave the reference and a copy of the netlist.
# It refuses paths through the build link, so the job runs in the real folder.
EQ_NETLIST_lathe_bank ?= $(BUILD)/lathe_bank/place.v
EQ_NETLIST_lathe_gsu ?= $(BUILD)/lathe_gsu/place.v
EQ_LIBS = $(foreach vt,R L SL,$(foreach group,SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
EQ_BOX_lathe_bank =
EQ_BOX_lathe_gsu = --blackbox lathe_bank
EQ_CLOCKS_lathe_bank = clk
EQ_CLOCKS_lathe_gsu = clk ring_clk
EQ_WALL ?= 3600

# $(call equivalence_rule,LEVEL,FOLDER,NETLIST[,RTL FILES,BUILD FOLDER]) proves NETLIST in FOLDER
# against the RTL files (the level's own by default), with the synthesis stages of
# BUILD FOLDER/LEVEL/synth ($(BUILD) by default)
define equivalence_rule
$(2)/result.txt: $(3) $(if $(4),$(4),$$(RTL_FILES_$(1))) $(if $(5),$(5),$(BUILD))/$(1)/synth/$(1).v \
    tools/eqcheck/job.yaml tools/eqcheck/drop_outputs.py
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	$(GATESYN) ref --top $(1) $$(EQ_BOX_$(1)) $$(addprefix --lib ,$$(EQ_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) -o $$(@D)/in/reference.v --findings $$(@D)/in/findings.txt $(if $(4),$(4),$$(RTL_FILES_$(1))) \
	  > $$(@D)/reference.log 2>&1 || { tail -n 20 $$(@D)/reference.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_outputs.py $(1) scan_out < $(3) > $$(@D)/in/netlist.v
	cp -r $(if $(5),$(5),$(BUILD))/$(1)/synth/stages $$(@D)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(EQ_CLOCKS_$(1)))|' \
	  -e 's|@CONTROL@|$$(if $$(word 2,$$(EQ_CLOCKS_$(1))),off,on)|' \
	  -e 's|@LIBS@|$$(subst $$(space),$$(comma) ,$$(strip $$(EQ_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(EQ_WALL)|' tools/eqcheck/job.yaml > $$(@D)/job.yaml
	cd $$(@D) && cd "$$$$(pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -n 5 eqcheck.log; echo "exit $$$$status" > result.part; \
	  test $$$$status -eq 0 && mv result.part result.txt
endef
comma := ,
empty :=
space := $(empty) $(empty)

# A round's netlist is proved against the frozen netlist of its level: registers
# paired by name, every port compared and scan_en left free, macros at their pins.
# $(call netlist_equivalence_rule,LEVEL,FOLDER,REFERENCE,NETLIST,MACRO_LIBS)
define netlist_equivalence_rule
$(2)/result.txt: $(3) $(4) $(5)
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	cp $(3) $$(@D)/in/reference.v
	cp $(4) $$(@D)/in/netlist.v
	cd $$(@D) && cd "$$$$(pwd -P)" && $(EQCHECK) in/reference.v in/netlist.v --top $(1) \
	  $$(addprefix --lib ,$$(EQ_LIBS) $(abspath $(5))) --paired $$(addprefix --clock ,$$(EQ_CLOCKS_$(1))) \
	  --threads $(THREADS) --wall $(EQ_WALL) --report report.json --log eqcheck_detail.log > eqcheck.log 2>&1; \
	  status=$$$$?; tail -n 5 eqcheck.log; echo "exit $$$$status" > result.part; \
	  test $$$$status -eq 0 && mv result.part result.txt

# The same proof must fail on the netlist with its first AND2 turned into an OR2,
# with exit 1 (not equivalent), not 2 (no answer).
$(2)/fault/result.txt: $(3) $(4) $(5)
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	cp $(3) $$(@D)/in/reference.v
	sed '0,/ AND2x2_ASAP7_75t_\([RL]\) /s// OR2x2_ASAP7_75t_\1 /' $(4) > $$(@D)/in/netlist.v
	@! cmp -s $(4) $$(@D)/in/netlist.v || { echo "no AND2x2 cell to change in $(4)"; exit 1; }
	@diff $(4) $$(@D)/in/netlist.v | tee $$(@D)/change.txt
	cd $$(@D) && cd "$$$$(pwd -P)" && $(EQCHECK) in/reference.v in/netlist.v --top $(1) \
	  $$(addprefix --lib ,$$(EQ_LIBS) $(abspath $(5))) --paired $$(addprefix --clock ,$$(EQ_CLOCKS_$(1))) \
	  --threads $(THREADS) --wall $(EQ_WALL) --report report.json --log eqcheck_detail.log > eqcheck.log 2>&1; \
	  status=$$$$?; tail -n 6 eqcheck.log; echo "exit $$$$status" > result.part; \
	  test $$$$status -eq 1 && grep -q '^NOT-EQUIVALENT' eqcheck.log && mv result.part result.txt
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level),$(BUILD)/$(level)/eqcheck,$$(EQ_NETLIST_$(level)))))
$(foreach level,$(LEVELS),$(eval eqcheck-$(level): $(BUILD)/$(level)/eqcheck/result.txt))
$(foreach level,$(LEVELS),$(eval equivalence-$(level): eqcheck-$(level)))

.PHONY: synth sim sim-edges tools-check $(foreach level,$(LEVELS),eqcheck-$(level) equivalence-$(level))

# every tool that the build and CI call
tools-check:
	@for tool in signoff $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad klayout $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
