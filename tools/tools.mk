# synthesis
synthesize = REPO=$(REPO) BUILD=$(1) TOP=$(2) RTL_FILES="$(3)" SDC=$(4) THREADS=$(THREADS) \
  BLOCK_LIBS="$(5)" BLOCKS="$(6)" gatesyn --run-record $(1)/1_synth.record.json tools/synthesize.tcl > $(1)/logs/1_synth.log 2>&1

# one stage of the router, from a stage script
route = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null

# lint
lint_cells = printf '%s\n' \
  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' \
  'module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output QN); endmodule' \
  'module INVx1_ASAP7_75t_R (input A, output Y); endmodule' \
  'module AOI22xp5_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y); endmodule' \
  'module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule' \
  'module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule' \
  'module fakeram7_256x256 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [255:0] wd_in, output [255:0] rd_out); endmodule' > $(1)
lint = gatesyn lint --rules chip --empty-blackboxes --ours $(1) $(foreach top,$(2),--top $(top)) $(3)

# equivalence: reference from the RTL, a job for each step from its template
reference = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out -o $(3) $(4) > $(3).log 2>&1
reference_boxed = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
  --remove-port scan_out -o $(3) $(4) > $(3).log 2>&1
reference_rtl = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
  -o $(3) $(4) > $(3).log 2>&1
equivalence_job = sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$(3)|g" -e "s|@THREADS@|$(THREADS)|g" tools/equivalence_$(1).yaml > $(4)/$(1).yaml
equivalence = cd $(1) && eqcheck --config $(2).yaml > $(2).log 2>&1
# the same for a bad input: passes only on a proof of difference (exit 1) at
# the named output, so that a refusal, an undecided proof or a difference
# elsewhere is never taken for it
equivalence_differs = cd $(1) && { code=0; eqcheck --config $(2).yaml > $(2).log 2>&1 || code=$$?; \
  test $$code = 1 && grep -qF "Found difference for PO: $(3) " $(2).log; }
equivalence_verdict = grep -h -E 'Verdict|Found difference' $(1)

# netlist of an RTL that joins two proofs: every register kept under its own
# name and polarity, the named modules as boxes, with the hints beside it
bridge_netlist = gatesyn --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) --same-polarity \
  --registers keep --hints $(3)_hints --threads $(THREADS) -o $(3) $(4) > $(3).log 2>&1

# the same, with the output on the console, for checks
route_shown = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) 2>&1 | grep -v -E '^(read |\[INFO )'

# four-state simulation from X: file list, top, plusargs
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads 2 $(3)
simulate_gates = poppy sim -f $(1) --top $(2) --seed 1 --threads 2 -nospecify $(3)

# the same for a measurement run, with the build held to two threads as well
simulate_pinned = poppy sim -f $(1) --top $(2) --seed 1 --threads 2 --build-threads 2 $(3)

# sign-off of one level: configuration, output folder
signoff_run = signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(2)
