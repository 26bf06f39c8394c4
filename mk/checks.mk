# Own checks beside sign-off, and each check's run on a broken copy

CHECK_LEVELS := ard_lane ard_walk koshi_ard
CHECKS_OUT := $(CURDIR)/build/checks
BAD := $(CHECKS_OUT)/bad

.PHONY: checks check-four-state check-flat-timing check-flat-timing-placed
.PHONY: $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-measure-,$(CHECK_LEVELS))

checks: check-four-state $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-measure-,$(CHECK_LEVELS))

check-four-state:
	scripts/four_state_reset.sh

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	scripts/scan_shift_sim.sh $*

$(addprefix check-measure-,$(CHECK_LEVELS)): check-measure-%:
	scripts/measure_level.sh $*

check-flat-timing:
	scripts/flat_timing.sh

# The same checks on the hold and transition revision of every level
.PHONY: checks-rev check-flat-timing-rev
.PHONY: $(addprefix check-scan-rev-,$(CHECK_LEVELS)) $(addprefix check-measure-rev-,$(CHECK_LEVELS))

checks-rev: $(addprefix check-scan-rev-,$(CHECK_LEVELS)) $(addprefix check-measure-rev-,$(CHECK_LEVELS))

$(addprefix check-scan-rev-,$(CHECK_LEVELS)): check-scan-rev-%:
	REVISION=rev scripts/scan_shift_sim.sh $*

$(addprefix check-measure-rev-,$(CHECK_LEVELS)): check-measure-rev-%:
	REVISION=rev scripts/measure_level.sh $*

check-flat-timing-rev:
	REVISION=rev scripts/flat_timing.sh

# Placed netlists with placement estimates, to try the flat timing before routing
check-flat-timing-placed:
	scripts/flat_timing.sh --placed

# Bad inputs
# Each script must stop on its broken copy with the failure named here, not
# on some other error.
.PHONY: checks-bad bad-four-state bad-scan-open bad-scan-length bad-measure-slvt bad-measure-channel bad-measure-clock
.PHONY: bad-flat-timing bad-flat-hold bad-flat-scan
checks-bad: bad-four-state bad-scan-open bad-scan-length bad-measure-slvt bad-measure-channel bad-measure-clock \
	bad-flat-timing bad-flat-hold bad-flat-scan bad-mutant-proofs

# RTL whose s_axil_rvalid keeps its value through reset
bad-four-state:
	rm -rf $(BAD)/four_state
	mkdir -p $(BAD)/four_state
	cp -r rtl designs $(BAD)/four_state/
	sed -i 's/s_axil_rvalid <= 1.b0;/s_axil_rvalid <= s_axil_rvalid;/' $(BAD)/four_state/rtl/top/ard_register_file.sv
	! cmp -s rtl/top/ard_register_file.sv $(BAD)/four_state/rtl/top/ard_register_file.sv
	! scripts/four_state_reset.sh $(BAD)/four_state $(BAD)/four_state/out >$(BAD)/four_state.log
	cat $(BAD)/four_state.log
	grep -q '^FOUR-STATE X s_axil_rvalid' $(BAD)/four_state.log

# The placed lane with the scan input of flop 100 of chain 1 left open
bad-scan-open:
	rm -rf $(BAD)/scan_open
	mkdir -p $(BAD)/scan_open/ard_lane/results
	cp build/ard_lane/results/scan_chains.tsv $(BAD)/scan_open/ard_lane/results/
	BREAK_ODB=build/ard_lane/results/3_place.odb BREAK_LIST=build/ard_lane/results/scan_chains.tsv \
	  BREAK_CHAIN=1 BREAK_POSITION=100 BREAK_OUT=$(BAD)/scan_open/ard_lane/results/3_place.odb \
	  openroad -exit -no_init -no_splash tests/own_checks/break_scan_chain.tcl
	! scripts/scan_shift_sim.sh ard_lane $(BAD)/scan_open $(BAD)/scan_open/out >$(BAD)/scan_open.log
	cat $(BAD)/scan_open.log
	grep -q '^    1 .*FAIL X' $(BAD)/scan_open.log

# The lane's chain list with one flop of chain 0 left out
bad-scan-length:
	rm -rf $(BAD)/scan_length
	mkdir -p $(BAD)/scan_length/ard_lane/results
	ln -s $(CURDIR)/build/ard_lane/results/3_place.odb $(BAD)/scan_length/ard_lane/results/3_place.odb
	awk -F'\t' '!($$1 == "0" && $$2 == "10")' build/ard_lane/results/scan_chains.tsv \
	  >$(BAD)/scan_length/ard_lane/results/scan_chains.tsv
	! scripts/scan_shift_sim.sh ard_lane $(BAD)/scan_length $(BAD)/scan_length/out >$(BAD)/scan_length.log
	cat $(BAD)/scan_length.log
	grep -q '^    0 .*FAIL pattern returns after' $(BAD)/scan_length.log

# The placed lane with every cell swapped to SLVT
bad-measure-slvt:
	rm -rf $(BAD)/measure_slvt
	mkdir -p $(BAD)/measure_slvt/ard_lane/results
	SWAP_ODB=build/ard_lane/results/3_place.odb SWAP_OUT=$(BAD)/measure_slvt/ard_lane/results/3_place.odb \
	  openroad -exit -no_init -no_splash tests/own_checks/swap_to_slvt.tcl
	! scripts/measure_level.sh ard_lane $(BAD)/measure_slvt $(BAD)/measure_slvt/out >$(BAD)/measure_slvt.log
	cat $(BAD)/measure_slvt.log
	grep -q '^SLVT cells .*FAIL' $(BAD)/measure_slvt.log

# The placed top with u_lane1 moved 2.4 um north
bad-measure-channel:
	rm -rf $(BAD)/measure_channel
	mkdir -p $(BAD)/measure_channel/koshi_ard/results
	WIDEN_ODB=build/koshi_ard/results/3_place.odb WIDEN_OUT=$(BAD)/measure_channel/koshi_ard/results/3_place.odb \
	  openroad -exit -no_init -no_splash tests/own_checks/widen_channel.tcl
	! scripts/measure_level.sh koshi_ard $(BAD)/measure_channel $(BAD)/measure_channel/out >$(BAD)/measure_channel.log
	cat $(BAD)/measure_channel.log
	grep -q '^channel u_lane0 to u_lane1 .*FAIL' $(BAD)/measure_channel.log

# The top after its ECO's clock step, before the hold step sets clk_reg against clk_core
bad-measure-clock:
	rm -rf $(BAD)/measure_clock
	mkdir -p $(BAD)/measure_clock/koshi_ard
	ln -s $(CURDIR)/build/koshi_ard/eco_clock $(BAD)/measure_clock/koshi_ard/eco
	! scripts/measure_level.sh koshi_ard $(BAD)/measure_clock $(BAD)/measure_clock/out >$(BAD)/measure_clock.log
	cat $(BAD)/measure_clock.log
	grep -q '^port register means clk_reg - clk_core at slow .*FAIL' $(BAD)/measure_clock.log

# Routed netlists of every level, with the top's parasitics missing
bad-flat-timing:
	rm -rf $(BAD)/flat_timing
	for level in $(CHECK_LEVELS); do \
	  mkdir -p $(BAD)/flat_timing/$$level/results; \
	  printf 'read_db %s\nwrite_verilog %s\n' build/$$level/results/3_place.odb \
	    $(BAD)/flat_timing/$$level/results/6_final.v >$(BAD)/flat_timing/write_$$level.tcl; \
	  openroad -exit -no_init -no_splash $(BAD)/flat_timing/write_$$level.tcl || exit 1; \
	  touch $(BAD)/flat_timing/$$level/results/6_final.spef; \
	done
	rm $(BAD)/flat_timing/koshi_ard/results/6_final.spef
	! scripts/flat_timing.sh $(BAD)/flat_timing $(BAD)/flat_timing/out >$(BAD)/flat_timing.log
	cat $(BAD)/flat_timing.log
	grep -q '^FLAT FAIL no parasitics of koshi_ard' $(BAD)/flat_timing.log

# The routed top before its ECO, which misses hold at FF, with the partitions as built
bad-flat-hold:
	rm -rf $(BAD)/flat_hold
	mkdir -p $(BAD)/flat_hold/koshi_ard
	ln -s $(CURDIR)/build/ard_lane $(CURDIR)/build/ard_walk $(BAD)/flat_hold/
	ln -s $(CURDIR)/build/koshi_ard/results $(BAD)/flat_hold/koshi_ard/results
	! scripts/flat_timing.sh $(BAD)/flat_hold $(BAD)/flat_hold/out >$(BAD)/flat_hold.log
	cat $(BAD)/flat_hold.log
	grep -q '^func *fast *hold .*FAIL' $(BAD)/flat_hold.log

# The signed-off layouts with the functional SDC's case analysis on scan_en left out
bad-flat-scan:
	rm -rf $(BAD)/flat_scan
	mkdir -p $(BAD)/flat_scan
	cp constraints/koshi_ard_*.sdc $(BAD)/flat_scan/
	sed -i 's/^set_case_analysis 0 \[get_ports {test_mode scan_en}\]/set_case_analysis 0 [get_ports test_mode]/' \
	  $(BAD)/flat_scan/koshi_ard_func.sdc
	! cmp -s constraints/koshi_ard_func.sdc $(BAD)/flat_scan/koshi_ard_func.sdc
	! FLAT_CONSTRAINTS=$(BAD)/flat_scan scripts/flat_timing.sh build $(BAD)/flat_scan/out >$(BAD)/flat_scan.log
	cat $(BAD)/flat_scan.log
	grep -q '^func *slow *scan_in reaches .*held by SE = 0' $(BAD)/flat_scan.log

# Proofs that two survivors of sign-off's mutants check change no output, and
# the same proofs on changes that do reach an output
.PHONY: check-mutant-proofs bad-mutant-proofs

check-mutant-proofs:
	scripts/mutant_proofs/run.sh

bad-mutant-proofs:
	mkdir -p $(BAD)
	! scripts/mutant_proofs/run.sh --bad >$(BAD)/mutant_proofs.log
	cat $(BAD)/mutant_proofs.log
	grep -q '^MUTANT PROOF FAIL ard_fifo.sv:24 .*(bit_30 FAIL,' $(BAD)/mutant_proofs.log
	grep -q '^MUTANT PROOF FAIL ard_core_control.sv:48 .*(error_count FAIL,' $(BAD)/mutant_proofs.log
