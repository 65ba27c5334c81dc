# SIMULATOR
# Four-state runs that exit 1 on $error or a failed assertion. Two threads a run.
BUILD        ?= build
KIT_DIR      ?= $(BUILD)/platform/asap7
SIM          = timeout 1800 poppy sim --threads 2 --build-threads 2
SIM_NETLIST  = $(SIM) -nospecify
SIM_DIR      = $(BUILD)/sim$(GRADE_SUFFIX)

sim_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
SIM_MODELS       = tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv
SIM_RTL_MODELS   = tb/models/ICGx1_ASAP7_75t_R.sv $(SIM_MODELS)

PART_NETLIST ?= $(PART)/place/mxe_part.v
TOP_NETLIST  ?= $(TOP)/place/mxe_top.v

# Runs a bench, keeps its log, and passes only on exit 0 with the bench's own
# closing line, so a run that stops early never passes.
# $(1) log, $(2) closing line, $(3) simulator arguments
define sim_run
@mkdir -p $(dir $(1))
@echo "simulating: $(1)"
@if $(SIM_COMMAND) $(3) > $(1) 2>&1 ; then status=0 ; else status=$$? ; fi ; \
  grep -E '^(chain |scan shift|reset:)' $(1) || true ; \
  if [ $$status -ne 0 ] || ! grep -q '$(2)' $(1) ; then \
    grep -m 20 -E 'ERROR|error' $(1) || true ; echo "FAILED: $(1)" ; exit 1 ; fi
endef

# Expects a bench to fail, and with the given message.
# $(1) log, $(2) message, $(3) simulator arguments
define sim_must_fail
@mkdir -p $(dir $(1))
@echo "simulating, must fail: $(1)"
@if $(SIM_COMMAND) $(3) > $(1) 2>&1 ; then \
  echo "FAILED: $(1) passed on a broken design" ; exit 1 ; fi
@grep -m 5 '$(2)' $(1) || { echo "FAILED: $(1) failed without '$(2)'" ; exit 1 ; }
@echo "failed as expected: $(1)"
endef

.PHONY: scan-part scan-top scan-selftest xreset-part xreset-top xreset-selftest \
        xreset-part-rtl xreset-part-netlist xreset-top-rtl xreset-top-netlist

# CELL MODELS
# Built from the kit's Liberty functions for the cells the placed netlists use.
SIM_LIBS = $(foreach vt,RVT LVT $(if $(GRADE),SLVT),$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
             $(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
             INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz))

$(SIM_DIR)/cells.v: tests/scan/cell_models.py $(SIM_LIBS) $(PART_NETLIST) $(wildcard $(TOP_NETLIST))
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py $(addprefix --lib ,$(SIM_LIBS)) --netlist $(PART_NETLIST) \
	  $(addprefix --netlist ,$(wildcard $(TOP_NETLIST))) -o $@

# SCAN SHIFT
# Every chain shifts a walking one and then random bits. The lengths are
# compared with the stitching report of the layout.
SCAN_BENCH = tests/scan/scan_shift_tb.sv

$(SIM_DIR)/scan_part/expected.txt: tests/scan/expected_lengths.py $(PART)/place/scan_chains.txt
	@mkdir -p $(@D)
	python3 $< --part $(PART)/place/scan_chains.txt -o $@

$(SIM_DIR)/scan_top/expected.txt: tests/scan/expected_lengths.py $(PART)/place/scan_chains.txt \
                                  $(TOP)/place/scan_chains.txt
	@mkdir -p $(@D)
	python3 $< --part $(PART)/place/scan_chains.txt --top $(TOP)/place/scan_chains.txt -o $@

scan-part: SIM_COMMAND = $(SIM_NETLIST)
scan-part: $(SIM_DIR)/cells.v $(PART_NETLIST) $(SIM_DIR)/scan_part/expected.txt
	$(call sim_run,$(SIM_DIR)/scan_part/scan.log,scan shift: 5 chains passed,\
	  --top scan_shift_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(PART_NETLIST) $(SCAN_BENCH) \
	  --seed 1 +expected=$(SIM_DIR)/scan_part/expected.txt)

scan-top: SIM_COMMAND = $(SIM_NETLIST)
scan-top: $(SIM_DIR)/cells.v $(PART_NETLIST) $(TOP_NETLIST) $(SIM_DIR)/scan_top/expected.txt
	$(call sim_run,$(SIM_DIR)/scan_top/scan.log,scan shift: 37 chains passed,\
	  +define+MXE_TOP --top scan_shift_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST) \
	  $(SCAN_BENCH) --seed 1 +expected=$(SIM_DIR)/scan_top/expected.txt)

# A copy of the partition with one flop's SI tied low must fail.
scan-selftest: SIM_COMMAND = $(SIM_NETLIST)
scan-selftest: $(SIM_DIR)/cells.v $(PART_NETLIST)
	@mkdir -p $(SIM_DIR)/scan_selftest
	python3 tests/scan/break_chain.py $(PART_NETLIST) $(SIM_DIR)/scan_selftest/mxe_part_broken.v --flop 500
	$(call sim_must_fail,$(SIM_DIR)/scan_selftest/scan.log,came out as,\
	  --top scan_shift_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(SIM_DIR)/scan_selftest/mxe_part_broken.v \
	  $(SCAN_BENCH) --seed 1)

# RESET FROM UNKNOWN
# The RTL starts from X. The placed netlists start from X and, in a second run,
# from chains loaded with random bits.
RESET_BENCH = tests/reset/reset_x_tb.sv

xreset-part: xreset-part-rtl xreset-part-netlist
xreset-top: xreset-top-rtl xreset-top-netlist

# The RTL runs take the design of record: XRESET_PART_DESIGN and
# XRESET_TOP_DESIGN name its design files (designs/NAME.json).
XRESET_PART_DESIGN ?= mxe_part
XRESET_TOP_DESIGN  ?= mxe_top

xreset-part-rtl: SIM_COMMAND = $(SIM)
xreset-part-rtl:
	$(call sim_run,$(SIM_DIR)/xreset_part/rtl.log,every control output known,\
	  --top reset_x_tb $(SIM_RTL_MODELS) $(call sim_design_files,$(XRESET_PART_DESIGN)) $(RESET_BENCH) --seed 1)

xreset-part-netlist: SIM_COMMAND = $(SIM_NETLIST)
xreset-part-netlist: $(SIM_DIR)/cells.v $(PART_NETLIST)
	$(call sim_run,$(SIM_DIR)/xreset_part/netlist_x.log,every control output known,\
	  --top reset_x_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(PART_NETLIST) $(RESET_BENCH) --seed 1)
	$(call sim_run,$(SIM_DIR)/xreset_part/netlist_scan.log,every control output known,\
	  --top reset_x_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(PART_NETLIST) $(RESET_BENCH) --seed 1 \
	  +scan_load=random +shift_edges=1200)

xreset-top-rtl: SIM_COMMAND = $(SIM)
xreset-top-rtl:
	$(call sim_run,$(SIM_DIR)/xreset_top/rtl.log,every control output known,\
	  +define+MXE_TOP --top reset_x_tb $(SIM_RTL_MODELS) $(call sim_design_files,$(XRESET_TOP_DESIGN)) $(RESET_BENCH) --seed 1)
	$(call sim_run,$(SIM_DIR)/xreset_top/rtl_ring_late.log,every control output known,\
	  +define+MXE_TOP --top reset_x_tb $(SIM_RTL_MODELS) $(call sim_design_files,$(XRESET_TOP_DESIGN)) $(RESET_BENCH) --seed 1 \
	  +ring_delay_ns=10)

xreset-top-netlist: SIM_COMMAND = $(SIM_NETLIST)
xreset-top-netlist: $(SIM_DIR)/cells.v $(PART_NETLIST) $(TOP_NETLIST)
	$(call sim_run,$(SIM_DIR)/xreset_top/netlist_x.log,every control output known,\
	  +define+MXE_TOP --top reset_x_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST) \
	  $(RESET_BENCH) --seed 1)
	$(call sim_run,$(SIM_DIR)/xreset_top/netlist_scan.log,every control output known,\
	  +define+MXE_TOP --top reset_x_tb $(SIM_DIR)/cells.v $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST) \
	  $(RESET_BENCH) --seed 1 +scan_load=random +shift_edges=3200)

# A copy of the top RTL whose res_valid keeps its value in reset must fail the
# bench's own check. Assertions are dropped so that only that check can fail.
XRESET_MUTANT = $(SIM_DIR)/xreset_selftest/mxe_drain.sv

xreset-selftest: SIM_COMMAND = $(SIM)
xreset-selftest:
	@mkdir -p $(dir $(XRESET_MUTANT))
	sed '/^ *res_valid <= 1.b0;/d' rtl/mxe_drain.sv > $(XRESET_MUTANT)
	@if cmp -s rtl/mxe_drain.sv $(XRESET_MUTANT) ; then echo "FAILED: res_valid reset not found" ; exit 1 ; fi
	$(call sim_must_fail,$(SIM_DIR)/xreset_selftest/rtl.log,control outputs unknown,\
	  --no-assert +define+MXE_TOP --top reset_x_tb $(SIM_RTL_MODELS) \
	  $(patsubst rtl/mxe_drain.sv,$(XRESET_MUTANT),$(call sim_design_files,mxe_top)) $(RESET_BENCH) --seed 1)

# ACCESS SCHEDULE
# The partition bench must fail on a checksum queue that never reads empty, on
# one that waits two cycles after every read, and on a checksum bank that writes
# during a compute read, each made from the RTL by a script in tests/cases.
# Assertions are dropped so that only the bench's own access checks can fail.
SCHEDULE_SELFTEST = $(SIM_DIR)/schedule_selftest
SCHEDULE_BENCH    = tb/mxe_model_pkg.sv tb/mxe_part_tb.sv

# $(1) RTL file, $(2) script, $(3) message
define schedule_case
@mkdir -p $(SCHEDULE_SELFTEST)
sed -f $(2) $(1) > $(SCHEDULE_SELFTEST)/$(notdir $(1))
@if cmp -s $(1) $(SCHEDULE_SELFTEST)/$(notdir $(1)) ; then echo "FAILED: $(2) changes nothing" ; exit 1 ; fi
$(call sim_must_fail,$(SCHEDULE_SELFTEST)/$(basename $(notdir $(2))).log,$(3),\
  --no-assert --top mxe_part_tb $(SIM_RTL_MODELS) \
  $(patsubst $(1),$(SCHEDULE_SELFTEST)/$(notdir $(1)),$(call sim_design_files,mxe_part)) $(SCHEDULE_BENCH) \
  --seed 1 +test=tile)
endef

.PHONY: schedule-selftest
schedule-selftest: SIM_COMMAND = $(SIM)
schedule-selftest:
	$(call schedule_case,rtl/mxe_csum_queue.sv,tests/cases/csum_queue_never_empty.sed,checksum-lane writes for)
	$(call schedule_case,rtl/mxe_csum_queue.sv,tests/cases/csum_queue_slow_drain.sed,still queued 4 cycles after)
	$(call schedule_case,rtl/mxe_part_core.sv,tests/cases/csum_write_on_read.sed,K-block 1: 0 reads and 256 writes)

# BENCHES AT A GIVEN CORE PERIOD
# Every run of both benches on the RTL at BENCH_PERIOD ns, with seed 1. The
# sign-off command runs them at the design files' 1.0 ns; the benches take
# any period from 0.5 to 2.0 ns. Three at a time:
#   make -j3 bench-period BENCH_PERIOD=0.833
BENCH_PERIOD ?= 0.833
BENCH_DIR     = $(SIM_DIR)/bench_$(BENCH_PERIOD)
bench_runs    = $(shell python3 -c 'import json; print(" ".join(a[6:] for a in json.load(open("designs/$(1).json"))["bench"]["plusargs"] if a.startswith("+test=")))')
bench_files   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["bench"]["files"]))')
PART_BENCH_RUNS := $(call bench_runs,mxe_part)
TOP_BENCH_RUNS  := $(call bench_runs,mxe_top)

.PHONY: bench-period
bench-period: $(addprefix bench-period-part-,$(PART_BENCH_RUNS)) $(addprefix bench-period-top-,$(TOP_BENCH_RUNS))
	@test -n "$(PART_BENCH_RUNS)" && test -n "$(TOP_BENCH_RUNS)"
	@echo "bench period: all $(words $^) runs of both benches passed at $(BENCH_PERIOD) ns"

bench-period-part-%: SIM_COMMAND = $(SIM)
bench-period-part-%:
	$(call sim_run,$(BENCH_DIR)/part_$*.log,BENCH PASS,--top mxe_part_tb $(SIM_RTL_MODELS) \
	  $(call sim_design_files,mxe_part) $(call bench_files,mxe_part) --seed 1 +test=$* +seed=1 +period_ns=$(BENCH_PERIOD))

bench-period-top-%: SIM_COMMAND = $(SIM)
bench-period-top-%:
	$(call sim_run,$(BENCH_DIR)/top_$*.log,BENCH PASS,--top mxe_top_tb $(SIM_RTL_MODELS) \
	  $(call sim_design_files,mxe_top) $(call bench_files,mxe_top) --seed 1 +test=$* +seed=1 +period_ns=$(BENCH_PERIOD))
