# ============================================================================
# flow.mk : lint, synthesis, packing, place and route, unit timing
# ============================================================================
CELLS_BB      := /usr/local/share/yosys/ecp5/cells_bb.v
DEVICE        := --85k --package CABGA756 --speed 8
LPF_FILES     := constraints/card.lpf constraints/clocks.lpf
SEEDS         := 1 2 3 4
# The release seed is the seed whose routed design is released. On the
# netlist of the current RTL seed 1 misses the SRAM clock by 2.4 % (run 18).
RELEASE_SEED  ?= 4
PNR_JOBS      ?= 4

# Packages first, the card package ahead of the others
RTL_PACKAGES  := rtl/common/rob_pkg.sv $(filter-out rtl/common/rob_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_SOURCES   := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
RTL_FILES     := $(RTL_PACKAGES) $(RTL_SOURCES) $(EXTRA_RTL)

# A stage reruns when the sha256 of its inputs changes. Each hash file is
# rewritten only when its content differs, so make's dates follow content.
# The new hash goes to a file named after the shell's process and is renamed
# into place, so two makes that hash the same stage at once cannot mix their
# output. A missing input fails the hash.
define content_hash
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(1) && echo "$(2)"; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

.PRECIOUS: $(BUILD)/ooc/%/inputs.sha256

.PHONY: FORCE library-test fifo-test handshake-test models-test timing-report-test

# ============================================================================
# Lint
# ============================================================================
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --timescale 1ps/1ps --top-module card_top \
	  flow/lint.vlt $(RTL_FILES) tb/models/ecp5_models.sv

# ============================================================================
# Synthesis
# ============================================================================
# The local reset copies are kept, or yosys merges them back into one net
# that spans the device.
SYNTH_READ  := read_slang $(CELLS_BB) $(RTL_FILES) --top card_top
SYNTH_KEEP  := setattr -set keep 1 w:*.reset_copy %ci1 c:* %i
# Flip-flops are legalized before synth_ecp5 does it, with the same cell
# list less the synchronous-reset cells. Otherwise yosys turns every
# condition that clears a register into that register's LSR net, which
# gave 336 synchronous-reset nets on the 1.1 card, many with a handful of
# flip-flops. A tile's eight flip-flops share one clock and one LSR net,
# and with those nets neither placer legalized the card (runs of
# 2026-12-21, release 1.1 record). The clear goes into the LUT in front of
# the flip-flop instead. The cell list is single-quoted for the shell.
SYNTH_FFS   := dfflegalize -cell $$_DFF_?_ 01 -cell $$_DFF_?P?_ r -cell $$_DFFE_??_ 01 \
               -cell $$_DFFE_?P??_ r -cell $$_DLATCH_?_ x
synth_steps = -p "synth_ecp5 -nowidelut -top $(1) -run begin:map_ffs" -p 'opt_clean; $(SYNTH_FFS)' \
              -p "synth_ecp5 -nowidelut -top $(1) -run map_ffs: -json $(2)"
# The same steps without quotes and dollar signs, for the hash files
synth_text  = $(subst $$,,$(subst ',,$(subst ",,$(call synth_steps,$(1),json))))

# The mapping script is the default one without its final &mfs step, which
# aborts on this design with an assertion in Abc_LitIsCompl. Yosys would read
# back the pre-&mfs result and only warn, so any ABC failure left in the log
# fails the stage.
SYNTH_ABC   := scratchpad -set abc9.script +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call content_hash,$(RTL_FILES),$(SYNTH_READ) $(SYNTH_KEEP) $(SYNTH_ABC) $(call synth_text,card_top) $(shell yosys -V))

$(BUILD)/synth/card_top.json: $(BUILD)/synth/inputs.sha256
	yosys -q -l $(BUILD)/synth/yosys.log -p "$(SYNTH_READ)" -p "$(SYNTH_KEEP)" \
	  -p "$(SYNTH_ABC)" $(call synth_steps,card_top,$@.tmp) \
	  -p "tee -q -o $(BUILD)/synth/utilization.txt stat"
	! grep -n 'ABC: execution of command .* failed' $(BUILD)/synth/yosys.log
	mv $@.tmp $@

synth: $(BUILD)/synth/card_top.json
	@sed -n '/ cells$$/,$$p' $(BUILD)/synth/utilization.txt

# ============================================================================
# Packing
# ============================================================================
PACK_OPTIONS := $(DEVICE) $(addprefix --lpf ,$(LPF_FILES)) --pack-only

# A hash that reads the netlist waits for synthesis, because a missing input
# fails the hash.
$(BUILD)/pack/inputs.sha256: $(BUILD)/synth/card_top.json FORCE
	$(call content_hash,$(BUILD)/synth/card_top.json $(LPF_FILES),$(PACK_OPTIONS) $(shell nextpnr-ecp5 --version 2>&1))

$(BUILD)/pack/pack.log: $(BUILD)/synth/card_top.json $(BUILD)/pack/inputs.sha256
	nextpnr-ecp5 $(PACK_OPTIONS) -q --json $< -l $@.tmp
	mv $@.tmp $@

pack: $(BUILD)/pack/pack.log
	@sed -n '/Device utilisation/,/^Info: *$$/p' $< | grep -E 'TRELLIS_|DP16KD|EHXPLLL|DCCA|MULT18|IOLOGIC'

# ============================================================================
# Place and route
# ============================================================================
# Every seed is placed and routed with all clocks enforced. The release seed
# must meet timing and at least one of the others must too, hold included.
# Timing and hold are both reported before the stage fails on either.
# router1 is used because router2 diverges on this design: its overuse
# settles at a few hundred wires around the register block in the middle of
# the die and then grows without bound.
PNR_OPTIONS := $(DEVICE) $(addprefix --lpf ,$(LPF_FILES)) --placer static --router router1 \
               --pre-place flow/floorplan.py --detailed-timing-report

$(BUILD)/pnr/inputs.sha256: $(BUILD)/synth/card_top.json FORCE
	$(call content_hash,$(BUILD)/synth/card_top.json $(LPF_FILES) flow/floorplan.py tools/timing_report.py tools/hold_report.py,$(PNR_OPTIONS) $(SEEDS) $(RELEASE_SEED) $(shell nextpnr-ecp5 --version 2>&1))

$(BUILD)/pnr/pnr.done: $(BUILD)/synth/card_top.json $(BUILD)/pnr/inputs.sha256
	rm -f $(BUILD)/pnr/seed*.rc $(BUILD)/pnr/*.sdf
	printf '%s\n' $(SEEDS) | xargs -P $(PNR_JOBS) -I{} sh -c \
	  'nextpnr-ecp5 $(PNR_OPTIONS) --json $< --seed {} \
	     --report $(BUILD)/pnr/seed{}.report.json \
	     --textcfg $(BUILD)/pnr/seed{}.config \
	     --write $(BUILD)/pnr/seed{}.routed.json \
	     -l $(BUILD)/pnr/seed{}.log > /dev/null 2>&1; \
	   echo $$? > $(BUILD)/pnr/seed{}.rc'
	python3 tools/timing_report.py --release $(RELEASE_SEED) \
	  $(foreach s,$(SEEDS),--seed $(s)=$(BUILD)/pnr/seed$(s)) > $(BUILD)/pnr/timing.txt; \
	  echo $$? > $(BUILD)/pnr/timing.rc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) hold-report > $(BUILD)/pnr/hold.txt 2>&1; \
	  echo $$? > $(BUILD)/pnr/hold.rc
	python3 tools/path_table.py $(BUILD)/pnr/seed$(RELEASE_SEED).routed.json \
	  $(BUILD)/pnr/seed$(RELEASE_SEED).report.json > $(BUILD)/pnr/paths.md
	ecppack --compress $(BUILD)/pnr/seed$(RELEASE_SEED).config $(BUILD)/pnr/card_top.bit
	python3 tools/crossing_report.py $(BUILD)/pnr/seed$(RELEASE_SEED).log --table $(BUILD)/pnr/crossings.md
	python3 tools/placement_png.py $(BUILD)/pnr/seed$(RELEASE_SEED).routed.json $(BUILD)/pnr/placement.png
	cat $(BUILD)/pnr/timing.txt $(BUILD)/pnr/hold.txt
	test "$$(cat $(BUILD)/pnr/timing.rc)" = 0
	test "$$(cat $(BUILD)/pnr/hold.rc)" = 0
	touch $@

pnr: $(BUILD)/pnr/pnr.done

# ============================================================================
# Flash images
# ============================================================================
# Golden and update images come from the same routed design. Both carry the
# update slot as next boot address, so a reload starts the update image and
# the device falls back to the golden image when the slot holds none.
IMAGE_OPTIONS := --compress --bootaddr 0x400000
IMAGE_SLOT    := 4194304

$(BUILD)/images/%.bit: $(BUILD)/pnr/pnr.done
	@mkdir -p $(@D)
	ecppack $(IMAGE_OPTIONS) $(BUILD)/pnr/seed$(RELEASE_SEED).config $@.tmp
	test $$(stat -c %s $@.tmp) -le $(IMAGE_SLOT)
	mv $@.tmp $@

.PHONY: images

images: $(BUILD)/images/golden.bit $(BUILD)/images/update.bit
	@ls -l $^

# ============================================================================
# Units out of context
# ============================================================================
# Each clock of a unit is timed a third faster than it runs on the card. Pad
# cells are replaced by fabric stand-ins and tristate pads by logic, because
# nothing reaches a pad here.
OOC_UNITS := link_receiver input_handler write_path directory sram_ctrl \
             request_engine reply_assembler gmac reg_block async_fifo flash_unit

OOC_CLOCKS_link_receiver   := link_clk=200 core_clk=120
OOC_CLOCKS_input_handler   := clk=120
OOC_CLOCKS_write_path      := core_clk=120 sram_clk=167
OOC_CLOCKS_directory       := clk=120
OOC_CLOCKS_sram_ctrl       := clk=167
OOC_CLOCKS_request_engine  := clk=120
OOC_CLOCKS_reply_assembler := clk=167
OOC_CLOCKS_gmac            := rgmii_rxc=167 tx_clk=167 tx_clk90=167 core_clk=120 reg_clk=67
OOC_CLOCKS_reg_block       := reg_clk=67 core_clk=120 sram_clk=167 rx_clk[0]=167 rx_clk[1]=167
OOC_CLOCKS_async_fifo      := wr_clk=200 rd_clk=200
OOC_CLOCKS_flash_unit      := clk=67

OOC_FILES := flow/ooc_primitives.sv $(filter-out rtl/top/%,$(RTL_FILES))

OOC_PREPARE := hierarchy; proc; tribuf -formal
OOC_PLACE   := --out-of-context --placer static --timing-allow-fail -q

$(BUILD)/ooc/%/inputs.sha256: FORCE
	$(call content_hash,$(OOC_FILES),$* $(OOC_CLOCKS_$*) $(OOC_PREPARE) $(call synth_text,$*) $(OOC_PLACE) $(shell yosys -V))

$(BUILD)/ooc/%/report.json: $(BUILD)/ooc/%/inputs.sha256
	yosys -q -l $(@D)/yosys.log -p "read_slang $(OOC_FILES) --top $*" -p "$(OOC_PREPARE)" \
	  $(call synth_steps,$*,$(@D)/$*.json)
	printf 'ctx.addClock("%s", %s)\n' $(subst =, ,$(OOC_CLOCKS_$*)) > $(@D)/clocks.py
	nextpnr-ecp5 $(DEVICE) $(OOC_PLACE) --json $(@D)/$*.json --pre-pack $(@D)/clocks.py \
	  --report $@.tmp -l $(@D)/nextpnr.log
	mv $@.tmp $@

ooc:
	-$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) $(foreach u,$(OOC_UNITS),$(BUILD)/ooc/$(u)/report.json)
	@status=0; for u in $(OOC_UNITS); do \
	  python3 tools/timing_report.py --quiet-paths $(BUILD)/ooc/$$u/report.json || status=1; \
	done; exit $$status

# ============================================================================
# Library and model checks
# ============================================================================
# The FIFO testbench runs with simulated metastability, then once on each
# planted fault, and fails if any fault goes unnoticed.
FIFO_TB_FLAGS := --binary --timing --timescale 1ps/1ps -DCDC_JITTER -Wall \
                 -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-INITIALDLY \
                 -Wno-SYNCASYNCNET -Wno-ZERODLY --top-module async_fifo_tb -j 2

fifo-test:
	@mkdir -p $(BUILD)/fifo
	verilator $(FIFO_TB_FLAGS) -Mdir $(BUILD)/fifo/good \
	  rtl/common/async_fifo.sv rtl/common/cdc_capture.sv tb/unit/async_fifo_tb.sv > $(BUILD)/fifo/good.log
	$(BUILD)/fifo/good/Vasync_fifo_tb > $(BUILD)/fifo/good.run
	@grep -E 'fifo|passed' $(BUILD)/fifo/good.run
	python3 flow/plant_fifo_faults.py rtl/common/async_fifo.sv $(BUILD)/fifo
	@for fault in $(BUILD)/fifo/fault_*.sv; do \
	  name=$$(basename $$fault .sv); \
	  verilator $(FIFO_TB_FLAGS) -Mdir $(BUILD)/fifo/$$name $$fault \
	    rtl/common/cdc_capture.sv tb/unit/async_fifo_tb.sv > $(BUILD)/fifo/$$name.log || exit 1; \
	  if $(BUILD)/fifo/$$name/Vasync_fifo_tb > $(BUILD)/fifo/$$name.run 2>&1; then \
	    echo "$$name: not detected"; exit 1; \
	  else echo "$$name: detected, $$(grep -m1 ERROR $(BUILD)/fifo/$$name.run)"; fi; \
	done

# The handshake is checked as it stands, and once more with a source that
# takes the answer of an abandoned access for the current one.
HANDSHAKE_TB_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                      --top-module handshake_bridge_tb -j 2

handshake-test:
	@mkdir -p $(BUILD)/handshake
	verilator $(HANDSHAKE_TB_FLAGS) -Mdir $(BUILD)/handshake/good rtl/common/handshake_bridge.sv \
	  rtl/common/sync_bit.sv tb/unit/handshake_bridge_tb.sv > $(BUILD)/handshake/good.log
	$(BUILD)/handshake/good/Vhandshake_bridge_tb > $(BUILD)/handshake/good.run
	@grep -E 'responses|passed' $(BUILD)/handshake/good.run
	sed 's/if (current && waiting) begin/if (waiting) begin/' rtl/common/handshake_bridge.sv \
	  > $(BUILD)/handshake/stale_answer.sv
	! cmp -s rtl/common/handshake_bridge.sv $(BUILD)/handshake/stale_answer.sv
	verilator $(HANDSHAKE_TB_FLAGS) -Mdir $(BUILD)/handshake/fault $(BUILD)/handshake/stale_answer.sv \
	  rtl/common/sync_bit.sv tb/unit/handshake_bridge_tb.sv > $(BUILD)/handshake/fault.log
	@if $(BUILD)/handshake/fault/Vhandshake_bridge_tb > $(BUILD)/handshake/fault.run 2>&1; then \
	  echo "stale answer: not detected"; exit 1; \
	else echo "stale answer: detected, $$(grep -m1 ERROR $(BUILD)/handshake/fault.run)"; fi

library-test: fifo-test handshake-test models-test

# The model checks run on both simulators, and once more on a copy whose
# IDDRX1F returns the falling sample twice, which must fail.
models-test:
	@mkdir -p $(BUILD)/models
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ecp5_models_tb \
	  -Mdir $(BUILD)/models/verilator tb/models/ecp5_models.sv tb/unit/ecp5_models_tb.sv -j 2 \
	  > $(BUILD)/models/verilator.log
	$(BUILD)/models/verilator/Vecp5_models_tb > $(BUILD)/models/verilator.run
	@grep passed $(BUILD)/models/verilator.run
	iverilog -g2012 -o $(BUILD)/models/icarus.vvp tb/models/ecp5_models.sv tb/unit/ecp5_models_tb.sv
	vvp -n $(BUILD)/models/icarus.vvp > $(BUILD)/models/icarus.run
	@grep passed $(BUILD)/models/icarus.run
	sed 's/Q0          <= rise_sample;/Q0          <= fall_sample;/' tb/models/ecp5_models.sv \
	  > $(BUILD)/models/swapped_iddr.sv
	! cmp -s tb/models/ecp5_models.sv $(BUILD)/models/swapped_iddr.sv
	iverilog -g2012 -o $(BUILD)/models/swapped.vvp $(BUILD)/models/swapped_iddr.sv tb/unit/ecp5_models_tb.sv
	@if vvp -n $(BUILD)/models/swapped.vvp > $(BUILD)/models/swapped.log; then \
	  echo "swapped IDDRX1F: not detected"; exit 1; \
	else echo "swapped IDDRX1F: detected, $$(grep -m1 ERROR $(BUILD)/models/swapped.log)"; fi

# Bad reports are derived from a real one: a clock below its target and a
# report without its frequency section must both be rejected.
timing-report-test: $(BUILD)/ooc/async_fifo/report.json
	python3 tools/timing_report.py $<
	python3 -c "import json,sys; r=json.load(open(sys.argv[1])); c=next(iter(r['fmax'])); \
	  r['fmax'][c]['achieved']=r['fmax'][c]['constraint']-1; json.dump(r,open(sys.argv[2],'w'))" \
	  $< $(BUILD)/ooc/missed.report.json
	python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['fmax']; \
	  json.dump(r,open(sys.argv[2],'w'))" $< $(BUILD)/ooc/no_fmax.report.json
	! python3 tools/timing_report.py $(BUILD)/ooc/missed.report.json
	! python3 tools/timing_report.py $(BUILD)/ooc/no_fmax.report.json
	! python3 tools/timing_report.py $(BUILD)/ooc/absent.report.json
