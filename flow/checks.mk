SHELL := /bin/bash

CHECK_OUT          ?= build/checks
CHECK_BAD          ?= $(CHECK_OUT)/bad
CHECK_PYTHON       ?= python3
CHECK_FLOW_HOME    ?= /opt/orfs/flow
CHECK_SIGNOFF      ?= build/signoff
CHECK_PART_RESULTS ?= build/hsr_part/results/asap7/hsr_part/base
CHECK_TOP_RESULTS  ?= build/hsr_top/results/asap7/hsr_top/base
CHECK_PART_VIEWS   ?= build/hsr_top/part_views

# Databases and parasitics of the final layouts. While the layouts are not yet routed, the databases
# may be set on the command line and CHECK_PARASITICS=placement estimates the wires.
CHECK_PART_ODB     ?= $(CHECK_PART_RESULTS)/6_final.odb
CHECK_TOP_ODB      ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_PARASITICS   ?= spef
CHECK_CORNERS      ?= slow fast
CHECK_MODES        ?= func shift
CHECK_TIMEOUT      ?= 7200

# Sign-off names its extractions by corner, SS.spef and FF.spef; each loop sets spef_corner from its corner.
check_spef = $(if $(filter spef,$(CHECK_PARASITICS)),$(CHECK_SIGNOFF)/$(1)/parasitics/$$spef_corner.spef)
spef_corner = spef_corner=$$(echo $$corner | sed 's/^slow$$/SS/; s/^fast$$/FF/');

.PHONY: own-scripts check-xprop check-xprop-netlist check-scan check-scan-part check-scan-top check-clocks check-clocks-part \
        check-clocks-top check-ir-top check-targets check-flat check-positions check-bad-scripts

own-scripts: check-xprop check-xprop-netlist check-scan check-clocks check-ir-top check-targets check-flat check-positions

# FOUR-STATE RESET
check-xprop:
	XPROP_TIMEOUT=$(CHECK_TIMEOUT) scripts/xprop_sim.sh $(CHECK_OUT)/xprop

# The synthesized netlists, with the cells' own functions from the kit's Liberty.
check-xprop-netlist:
	XPROP_TIMEOUT=$(CHECK_TIMEOUT) scripts/xprop_sim.sh $(CHECK_OUT)/xprop_netlist $(CHECK_TOP_RESULTS)/1_2_yosys.v $(CHECK_PART_RESULTS)/1_2_yosys.v

# SCAN FLUSH
check-scan: check-scan-part check-scan-top

check-scan-part:
	$(CHECK_PYTHON) scripts/scan_flush.py --top hsr_part --odb $(CHECK_PART_ODB) --out $(CHECK_OUT)/scan_hsr_part \
	  --timeout $(CHECK_TIMEOUT)

# The top's netlist is read with the partition's, so every chain runs through the copies.
check-scan-top:
	$(CHECK_PYTHON) scripts/scan_flush.py --top hsr_top --odb $(CHECK_TOP_ODB) --odb $(CHECK_PART_ODB) \
	  --out $(CHECK_OUT)/scan_hsr_top --timeout $(CHECK_TIMEOUT)

# CLOCK REPORT
check-clocks: check-clocks-part check-clocks-top

check-clocks-part:
	mkdir -p $(CHECK_OUT)
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(spef_corner) FLOW_HOME=$(CHECK_FLOW_HOME) CLOCK_ODB=$(CHECK_PART_ODB) CLOCK_SDC=flow/hsr_part/hsr_part.sdc \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$(call check_spef,hsr_part,$$corner) \
	  CLOCK_REPORT=$(CHECK_OUT)/clock_hsr_part_$$corner.rpt \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/clock_report.tcl > $(CHECK_OUT)/clock_hsr_part_$$corner.log 2>&1 || \
	  { tail -3 $(CHECK_OUT)/clock_hsr_part_$$corner.log; status=1; }; \
	  grep -v '^end' $(CHECK_OUT)/clock_hsr_part_$$corner.rpt; \
	done; \
	exit $$status

check-clocks-top: check-clocks-part
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(spef_corner) FLOW_HOME=$(CHECK_FLOW_HOME) CLOCK_ODB=$(CHECK_TOP_ODB) CLOCK_SDC=flow/hsr_top/hsr_top.sdc \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$(call check_spef,hsr_top,$$corner) \
	  CLOCK_PART_LIB=$(CHECK_PART_VIEWS)/hsr_part_$$corner.lib \
	  CLOCK_PART_REPORT=$(CHECK_OUT)/clock_hsr_part_$$corner.rpt CLOCK_REPORT=$(CHECK_OUT)/clock_hsr_top_$$corner.rpt \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/clock_report.tcl > $(CHECK_OUT)/clock_hsr_top_$$corner.log 2>&1 || \
	  { tail -3 $(CHECK_OUT)/clock_hsr_top_$$corner.log; status=1; }; \
	  grep -v '^end' $(CHECK_OUT)/clock_hsr_top_$$corner.rpt; \
	done; \
	exit $$status

# TOP IR
# Sign-off's ir check ties each partition's current to the middle of its supply pins (signoff/pending), so the
# top's drop is also solved with that current spread over the pins (scripts/top_ir.tcl), from sign-off's power
# table of the top, the partition's own power figure and the top's feed points, at the typical supply of 0.7 V.
CHECK_VOLTS ?= 0.7
check-ir-top:
	mkdir -p $(CHECK_OUT)
	part_mw=$$($(CHECK_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(CHECK_SIGNOFF)/hsr_part/report.json) && \
	IR_ODB=$(CHECK_SIGNOFF)/hsr_top/layout/final.odb IR_POWER=$(CHECK_SIGNOFF)/hsr_top/power/instances.tsv \
	IR_PART_MW=$$part_mw IR_SOURCES=signoff/hsr_top.toml IR_RC=$(CHECK_FLOW_HOME)/platforms/asap7/setRC.tcl \
	IR_VOLTS=$(CHECK_VOLTS) IR_OUT=$(CHECK_OUT)/ir_top \
	timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/top_ir.tcl > $(CHECK_OUT)/ir_top.log 2>&1 || \
	  { tail -3 $(CHECK_OUT)/ir_top.log; exit 1; }
	grep -E '^top_ir (partitions|instances|net .* feed)|^Net |^Worstcase IR|^Percentage' $(CHECK_OUT)/ir_top.log

# TARGETS
# The top's drop is the one solved with the partitions' current spread (check-ir-top).
check-targets: check-ir-top
	timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -python scripts/targets.py --part-odb $(CHECK_PART_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --part-ir $(CHECK_SIGNOFF)/hsr_part/report.json --top-ir $(CHECK_OUT)/ir_top.log

# FLAT TIMING
# The netlists and parasitics are the ones that sign-off extracted at each level.
check-flat:
	mkdir -p $(CHECK_OUT)
	@# The four sessions run side by side, one thread each, and every one is reported before the target fails.
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    $(spef_corner) FLOW_HOME=$(CHECK_FLOW_HOME) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_TOP_NETLIST=$(CHECK_SIGNOFF)/hsr_top/layout/final.v FLAT_PART_NETLIST=$(CHECK_SIGNOFF)/hsr_part/layout/final.v \
	    FLAT_TOP_SPEF=$(CHECK_SIGNOFF)/hsr_top/parasitics/$$spef_corner.spef \
	    FLAT_PART_SPEF=$(CHECK_SIGNOFF)/hsr_part/parasitics/$$spef_corner.spef \
	    FLAT_REPORT=$(CHECK_OUT)/flat_$${corner}_$$mode.rpt \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_$${corner}_$$mode.log 2>&1 & \
	  done; \
	done; \
	wait; \
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_OUT)/flat_$${corner}_$$mode.log; \
	    grep -q "FLAT PASS" $$log || { tail -3 $$log; status=1; }; \
	    grep -v '^end' $(CHECK_OUT)/flat_$${corner}_$$mode.rpt || status=1; \
	  done; \
	done; \
	exit $$status

# POSITION REPORT
# One table of the six positions from the flat and clock reports above. The published latency at SS and FF and
# its tolerance are the specification's, and the offset is the top's flops behind the partition pins, as the
# top's ECO trims them (HSR_ECO_CLOCK_OFFSET).
CHECK_PUBLISHED ?= 234.8 141.9
CHECK_TOLERANCE ?= 10
CHECK_OFFSET    ?= 246.5
CHECK_RUN       ?= $(notdir $(realpath $(CHECK_SIGNOFF)/hsr_top))
check-positions:
	$(CHECK_PYTHON) scripts/position_table.py --checks $(CHECK_OUT) \
	  --part-sdc $(CHECK_SIGNOFF)/hsr_part/timing/func/SS/effective.sdc --published $(CHECK_PUBLISHED) \
	  --tolerance $(CHECK_TOLERANCE) --late-derate 1.05 --offset $(CHECK_OFFSET) --run '$(CHECK_RUN)' --out $(CHECK_OUT)/positions.rst

# HAND-OFF VIEWS
# Every view of both levels read back against its final database, as make views does after writing them.
CHECK_HANDOFF   ?= build/views
CHECK_PART_WORK ?= build/hsr_part
CHECK_TOP_WORK  ?= build/hsr_top
.PHONY: check-views check-bad-views
check-views:
	$(MAKE) -C flow BLOCK=hsr_part WORK=$(CHECK_PART_WORK) VIEWS=$(CHECK_HANDOFF)/hsr_part check-views
	$(MAKE) -C flow BLOCK=hsr_top WORK=$(CHECK_TOP_WORK) VIEWS=$(CHECK_HANDOFF)/hsr_top check-views

# BAD INPUTS
# Each own script is fed a broken input and must fail on it, with the message that the break should give.
# The scan and clock cases need a placed partition, CHECK_BAD_PART_ODB.
CHECK_BAD_PART_ODB ?= $(CHECK_PART_RESULTS)/3_place.odb

define expect_failure
if $(2) > $(CHECK_BAD)/$(1).log 2>&1; then \
  echo "BAD INPUT PASSED: $(1) (see $(CHECK_BAD)/$(1).log)"; exit 1; \
elif ! grep -q -E '$(3)' $(CHECK_BAD)/$(1).log; then \
  echo "BAD INPUT FAILED FOR ANOTHER REASON: $(1) (see $(CHECK_BAD)/$(1).log)"; exit 1; \
else \
  echo "bad input failed as it must: $(1): $$(grep -m1 -E '$(3)' $(CHECK_BAD)/$(1).log)"; \
fi
endef

# The commands sit in variables because their commas would split the arguments of call.
bad_rtl = $$($(CHECK_PYTHON) flow/common/design_files.py designs/hsr_top.json | sed 's|rtl/|$(CHECK_BAD)/rtl/|g')
bad_models = --models $(CHECK_BAD)/scan_models/cells.v
bad_clock = env FLOW_HOME=$(CHECK_FLOW_HOME) CLOCK_SDC=flow/hsr_part/hsr_part.sdc CLOCK_CORNER=slow
bad_targets = openroad -no_splash -exit -python scripts/targets.py
bad_flat = env FLOW_HOME=$(CHECK_FLOW_HOME) FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$(CHECK_BAD)/flat.rpt \
  FLAT_TOP_NETLIST=$(CHECK_BAD)/part.v FLAT_PART_NETLIST=$(CHECK_BAD)/part.v
bad_positions = $(CHECK_PYTHON) scripts/position_table.py --part-sdc $(CHECK_SIGNOFF)/hsr_part/timing/func/SS/effective.sdc \
  --published $(CHECK_PUBLISHED) --tolerance $(CHECK_TOLERANCE) --late-derate 1.05 --offset $(CHECK_OFFSET) --run bad --out $(CHECK_BAD)/positions.rst
targets_hold = $(bad_targets) --only hold,slvt --part-odb $(CHECK_BAD_PART_ODB) --top-odb $(CHECK_BAD_PART_ODB) \
  --hold-pattern '.'
bad_ir = env IR_PART_MW=100 IR_SOURCES=signoff/hsr_top.toml IR_RC=$(CHECK_FLOW_HOME)/platforms/asap7/setRC.tcl IR_VOLTS=0.7 \
  IR_OUT=$(CHECK_BAD)/ir
targets_ir = $(bad_targets) --only ir --part-ir $(CHECK_BAD)/ir_unparsed.json --top-ir $(CHECK_BAD)/ir_unparsed.json
targets_top = $(bad_targets) --only hold,slvt,channel --part-odb $(CHECK_BAD_PART_ODB) --top-odb $(CHECK_BAD)/none.odb

# The views cases break one view each of the partition's hand-off views, CHECK_HANDOFF, and read them back against
# the final database in CHECK_PART_WORK.
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
good_views = $(CHECK_HANDOFF)/hsr_part
bad_views = $(MAKE) --no-print-directory -C flow BLOCK=hsr_part WORK=$(CHECK_PART_WORK) VIEW_LOGS=$(CHECK_BAD)/views_logs \
  check-views VIEWS=$(CHECK_BAD)/views
rename_top = import sys, klayout.db; layout = klayout.db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().name = "hsr_part_renamed"; layout.write(sys.argv[2])

check-bad-views:
	test -f $(good_views)/hsr_part.lef || { echo "missing $(good_views): make the partition's views first"; exit 1; }
	rm -rf $(CHECK_BAD)/views_*
	mkdir -p $(CHECK_BAD)/views_logs
	for case in lef liberty gds netlist missing; do \
	  mkdir -p $(CHECK_BAD)/views_$$case && ln -s $(abspath $(good_views))/* $(CHECK_BAD)/views_$$case/ || exit 1; \
	done

	@# hand-off views: a LEF cut short, a Liberty view with its cell renamed, a GDS under another top cell, a netlist
	@# without one instance, and a missing SPEF
	rm $(CHECK_BAD)/views_lef/hsr_part.lef
	head -n $$(( $$(wc -l < $(good_views)/hsr_part.lef) / 2 )) $(good_views)/hsr_part.lef > $(CHECK_BAD)/views_lef/hsr_part.lef
	rm $(CHECK_BAD)/views_liberty/hsr_part_slow.lib
	sed 's/^  cell ("hsr_part")/  cell ("hsr_part_renamed")/' $(good_views)/hsr_part_slow.lib > $(CHECK_BAD)/views_liberty/hsr_part_slow.lib
	! cmp -s $(good_views)/hsr_part_slow.lib $(CHECK_BAD)/views_liberty/hsr_part_slow.lib
	rm $(CHECK_BAD)/views_gds/hsr_part.gds
	$(CHECK_KLAYOUT_PYTHON) -c '$(rename_top)' $(good_views)/hsr_part.gds $(CHECK_BAD)/views_gds/hsr_part.gds
	rm $(CHECK_BAD)/views_netlist/hsr_part.v
	awk '!done && /^ [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { skip = 1 } skip { if (/\);$$/) { skip = 0; done = 1 } next } { print }' \
	  $(good_views)/hsr_part.v > $(CHECK_BAD)/views_netlist/hsr_part.v
	! cmp -s $(good_views)/hsr_part.v $(CHECK_BAD)/views_netlist/hsr_part.v
	rm $(CHECK_BAD)/views_missing/hsr_part_fast.spef
	@$(call expect_failure,views_lef_short,$(bad_views)_lef,VIEWS FAIL: hsr_part.lef does not load)
	@$(call expect_failure,views_liberty_renamed,$(bad_views)_liberty,VIEWS FAIL: hsr_part_slow.lib has no cell hsr_part)
	@$(call expect_failure,views_gds_top,$(bad_views)_gds,VIEWS FAIL: hsr_part.gds has top cell hsr_part_renamed)
	@$(call expect_failure,views_netlist_instance,$(bad_views)_netlist,VIEWS FAIL: hsr_part.v has [0-9]+ instances)
	@$(call expect_failure,views_missing_spef,$(bad_views)_missing,VIEWS FAIL: missing .*hsr_part_fast.spef)

check-bad-scripts:
	rm -rf $(CHECK_BAD)
	mkdir -p $(CHECK_BAD)/rtl
	test -f $(CHECK_BAD_PART_ODB) || { echo "missing $(CHECK_BAD_PART_ODB): place the partition first"; exit 1; }

	@# four-state reset: the kill receiver's credit count left unknown by reset, and a missing netlist
	cp rtl/*.sv $(CHECK_BAD)/rtl/
	sed -i "s/owed <= 3'd4;/owed <= 3'bxxx;/" $(CHECK_BAD)/rtl/hsr_kill_rx.sv
	! cmp -s rtl/hsr_kill_rx.sv $(CHECK_BAD)/rtl/hsr_kill_rx.sv
	@$(call expect_failure,xprop_unknown_credit,scripts/xprop_sim.sh $(CHECK_BAD)/xprop $(bad_rtl),XPROP unknown at clk cycle)
	@$(call expect_failure,xprop_missing_netlist,scripts/xprop_sim.sh $(CHECK_BAD)/xprop_none $(CHECK_BAD)/none.v,missing)

	@# scan flush: one flop's clock tied low, a scan flop model that does not invert, and no database
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_BAD_PART_ODB) $(CHECK_BAD)/part.v > $(CHECK_BAD)/write_part.tcl
	openroad -no_splash -exit $(CHECK_BAD)/write_part.tcl > $(CHECK_BAD)/write_part.log 2>&1
	awk '/^ SDFHx/ && !done { flop = 1 } flop && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(1'"'"'b0)"); flop = 0; done = 1 } { print }' \
	  $(CHECK_BAD)/part.v > $(CHECK_BAD)/part_clock.v
	! cmp -s $(CHECK_BAD)/part.v $(CHECK_BAD)/part_clock.v
	$(CHECK_PYTHON) scripts/scan_flush.py --top hsr_part --out $(CHECK_BAD)/scan_models --write-models > /dev/null
	sed '/^module SDFH/,/^endmodule/ s/assign QN = IQN;/assign QN = ~IQN;/' $(CHECK_BAD)/scan_models/cells.v > $(CHECK_BAD)/cells_bad.v
	! cmp -s $(CHECK_BAD)/scan_models/cells.v $(CHECK_BAD)/cells_bad.v
	@$(call expect_failure,scan_clock_tied,$(CHECK_PYTHON) scripts/scan_flush.py --top hsr_part --netlist $(CHECK_BAD)/part_clock.v $(bad_models) --out $(CHECK_BAD)/scan_clock,is clocked from)
	@$(call expect_failure,scan_flop_model,$(CHECK_PYTHON) scripts/scan_flush.py --top hsr_part --netlist $(CHECK_BAD)/part.v --models $(CHECK_BAD)/cells_bad.v --out $(CHECK_BAD)/scan_model,FLUSH FAIL)
	@$(call expect_failure,scan_missing_odb,$(CHECK_PYTHON) scripts/scan_flush.py --top hsr_part --odb $(CHECK_BAD)/none.odb $(bad_models) --out $(CHECK_BAD)/scan_none,missing database)

	@# clock report: a partition report with a line it does not know, one cut short, and no database
	$(bad_clock) CLOCK_ODB=$(CHECK_BAD_PART_ODB) CLOCK_REPORT=$(CHECK_BAD)/clock_part.rpt \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(CHECK_BAD)/clock_part.log 2>&1 || true
	grep -q '^end$$' $(CHECK_BAD)/clock_part.rpt
	CLOCK_CHECK_REPORT=$(CHECK_BAD)/clock_part.rpt CLOCK_CORNER=slow openroad -no_splash -exit scripts/clock_report.tcl
	sed 's/^spread clk /spread of clk /' $(CHECK_BAD)/clock_part.rpt > $(CHECK_BAD)/clock_unparsed.rpt
	sed '/^end$$/d' $(CHECK_BAD)/clock_part.rpt > $(CHECK_BAD)/clock_short.rpt
	@$(call expect_failure,clock_unparsed_line,$(bad_clock) CLOCK_CHECK_REPORT=$(CHECK_BAD)/clock_unparsed.rpt openroad -no_splash -exit scripts/clock_report.tcl,unparsed line)
	@$(call expect_failure,clock_no_end,$(bad_clock) CLOCK_CHECK_REPORT=$(CHECK_BAD)/clock_short.rpt openroad -no_splash -exit scripts/clock_report.tcl,no end line)
	@$(call expect_failure,clock_missing_odb,$(bad_clock) CLOCK_ODB=$(CHECK_BAD)/none.odb CLOCK_REPORT=$(CHECK_BAD)/none.rpt openroad -no_splash -exit scripts/clock_report.tcl,missing)

	@# targets: every cell named a hold buffer, an IR report with an item it cannot read, and no top database
	printf '{"checks": {"ir": {"items": [{"name": "VDD", "text": "drop not computed"}]}}}\n' > $(CHECK_BAD)/ir_unparsed.json
	@$(call expect_failure,targets_hold_share,$(targets_hold),hold buffer area .* FAIL)
	@$(call expect_failure,targets_ir_unparsed,$(targets_ir),unparsed ir item)
	@$(call expect_failure,targets_missing_top,$(targets_top),missing)

	@# top IR: a power table with a line it cannot read, and no database
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n_1_\tINVx1_ASAP7_75t_R\t0\t0\t0\tnone\n' > $(CHECK_BAD)/power_unparsed.tsv
	@$(call expect_failure,ir_unparsed_power,$(bad_ir) IR_ODB=$(CHECK_BAD_PART_ODB) IR_POWER=$(CHECK_BAD)/power_unparsed.tsv openroad -no_splash -exit scripts/top_ir.tcl,unparsed line)
	@$(call expect_failure,ir_missing_odb,$(bad_ir) IR_ODB=$(CHECK_BAD)/none.odb IR_POWER=$(CHECK_BAD)/power_unparsed.tsv openroad -no_splash -exit scripts/top_ir.tcl,missing .*none.odb)

	@# flat timing: missing parasitics, none at all, an unknown corner, and no top in the netlists
	@$(call expect_failure,flat_missing_spef,$(bad_flat) FLAT_TOP_SPEF=$(CHECK_BAD)/none.spef sta -no_splash -exit scripts/flat_timing.tcl,missing .*none.spef)
	@$(call expect_failure,flat_corner,$(bad_flat) FLAT_CORNER=typical sta -no_splash -exit scripts/flat_timing.tcl,not slow or fast)
	@$(call expect_failure,flat_no_top,$(bad_flat) FLAT_TOP_SPEF=none sta -no_splash -exit scripts/flat_timing.tcl,hsr_top)
	@# position table: a line it cannot read, a report cut short, a boundary hold below zero, and a clock report
	@# across the levels without its skew
	rm -rf $(CHECK_BAD)/positions_*
	for case in unparsed short hold skew; do \
	  mkdir -p $(CHECK_BAD)/positions_$$case && \
	  cp $(CHECK_OUT)/flat_slow_func.rpt $(CHECK_OUT)/flat_slow_shift.rpt $(CHECK_OUT)/flat_fast_func.rpt \
	    $(CHECK_OUT)/flat_fast_shift.rpt $(CHECK_OUT)/clock_hsr_part_slow.rpt $(CHECK_OUT)/clock_hsr_part_fast.rpt \
	    $(CHECK_OUT)/clock_hsr_top_slow.rpt $(CHECK_OUT)/clock_hsr_top_fast.rpt \
	    $(CHECK_BAD)/positions_$$case/ || exit 1; \
	done
	sed -i 's/^boundary position /boundary place /' $(CHECK_BAD)/positions_unparsed/flat_fast_func.rpt
	sed -i '/^end$$/d' $(CHECK_BAD)/positions_short/flat_slow_shift.rpt
	sed -i 's/^\(boundary position 3 .*inputs_hold \)[0-9.]*/\1-4.0/' $(CHECK_BAD)/positions_hold/flat_fast_func.rpt
	@$(call expect_failure,positions_unparsed,$(bad_positions) --checks $(CHECK_BAD)/positions_unparsed,unparsed line)
	@$(call expect_failure,positions_short,$(bad_positions) --checks $(CHECK_BAD)/positions_short,no end line)
	@$(call expect_failure,positions_hold,$(bad_positions) --checks $(CHECK_BAD)/positions_hold,miss: position 3 top to partition hold -4.0)
	sed -i '/^skew clk /d' $(CHECK_BAD)/positions_skew/clock_hsr_top_slow.rpt
	@$(call expect_failure,positions_skew,$(bad_positions) --checks $(CHECK_BAD)/positions_skew,no .skew clk. line)

	@# kill-mask latency: one more register stage after the partition's kill input register
	mkdir -p $(CHECK_BAD)/rtl_slow
	cp -r rtl/* $(CHECK_BAD)/rtl_slow/
	perl -0pi -e 's/(\n  assign kill_take = )kill_arrived && kill_word\[/\n  logic kill_late;\n  logic [23:0] kill_word_late;\n\n  always_ff @(posedge clk) begin\n    kill_late <= kill_arrived && !reset;\n    kill_word_late <= kill_word;\n  end\n$$1kill_late \&\& kill_word_late[/; s/kill_word\[(7:0|20:15|14:8)\]/kill_word_late[$$1]/g' \
	  $(CHECK_BAD)/rtl_slow/hsr_part_input.sv
	! cmp -s rtl/hsr_part_input.sv $(CHECK_BAD)/rtl_slow/hsr_part_input.sv
	@$(call expect_failure,kill_latency_extra_stage,$(CHECK_PYTHON) tb/kill_latency.py --rtl $(CHECK_BAD)/rtl_slow --runs test=order --out $(CHECK_BAD)/kill_slow,KILL LATENCY FAIL)
	$(MAKE) --no-print-directory check-bad-views
	@echo "every own script failed on its bad inputs"
