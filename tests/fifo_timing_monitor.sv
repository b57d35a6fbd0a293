// Write-to-read distance check of one converter FIFO, bound into dac_fifo, and
// the check that its clk_dac idle gate closes once the FIFO has drained
// (specification, Clock budget: each clk_dac idle gate closes once its FIFO
// has drained).
module fifo_timing_monitor
  import lemhi_pkg::*;
(
  input logic       clk_core,
  input logic       write,
  input logic [4:0] write_tag,
  input logic       clk_dac,
  input logic       word_valid,
  input logic [3:0] index,
  input logic       read_rst_n,
  input logic       idle_known,
  input logic       read_open
);

  localparam real CONVERTER_NS = 1.0172;
  localparam real LEAST_CYCLES = 3.0;                  // after the write and before the next one
  localparam int  CLOSE_CYCLES = 2 * FIFO_DEPTH;       // converter cycles of known idle by which the gate is shut

  realtime written_at [FIFO_DEPTH];
  realtime read_at [FIFO_DEPTH];
  bit      written [FIFO_DEPTH];
  bit      read_since_write [FIFO_DEPTH];
  int      reads = 0;
  int      rewrites = 0;
  int      violations = 0;
  real     least_after = 1.0e9;
  real     least_before = 1.0e9;
  int      idle_cycles = 0;
  int      closures = 0;
  bit      closed_seen = 1'b0;

  function automatic void violation(string text);
    violations++;
    $display("FIFO TIMING FAIL %m at %0.3f ns: %s", $realtime, text);
    $error("fifo_timing_monitor: %s", text);
  endfunction

  // WRITES
  // A write closes the distance from the last read of its word.
  always @(posedge clk_core) begin
    int  word;
    real since_read;
    if (write === 1'b1) begin
      word = int'(write_tag[3:0]);
      if (read_since_write[word]) begin
        since_read = ($realtime - read_at[word]) / CONVERTER_NS;
        rewrites++;
        if (since_read < least_before) least_before = since_read;
        if (since_read < LEAST_CYCLES) begin
          violation($sformatf("word %0d written %0.2f converter cycles after its read", word, since_read));
        end
      end
      written_at[word] = $realtime;
      written[word] = 1'b1;
      read_since_write[word] = 1'b0;
    end
  end

  // READS
  // The read is the edge that loads dac_tdata with word_valid high.
  always @(posedge clk_dac) begin
    int  word;
    real since_write;
    if (word_valid === 1'b1) begin
      word = int'(index);
      reads++;
      if (!written[word]) begin
        violation($sformatf("word %0d read before any write", word));
      end else begin
        since_write = ($realtime - written_at[word]) / CONVERTER_NS;
        if (since_write < least_after) least_after = since_write;
        if (since_write < LEAST_CYCLES) begin
          violation($sformatf("word %0d read %0.2f converter cycles after its write", word, since_write));
        end
      end
      read_at[word] = $realtime;
      read_since_write[word] = 1'b1;
    end
  end

  // IDLE GATE
  // Counted on the ungated clk_dac: while the idle request is known and the
  // read side is out of reset, read_open (the gate's enable) must fall within
  // CLOSE_CYCLES and stay low.
  always @(posedge clk_dac) begin
    if (idle_known === 1'b1 && read_rst_n === 1'b1) begin
      idle_cycles++;
      if (read_open === 1'b0 && !closed_seen) begin
        closures++;
        closed_seen = 1'b1;
      end else if (read_open !== 1'b0 && closed_seen) begin
        violation("idle gate opened again while idle");
        closed_seen = 1'b0;
        idle_cycles = 0;
      end
      if (idle_cycles == CLOSE_CYCLES && !closed_seen) begin
        violation($sformatf("idle gate still open %0d converter cycles into idle", CLOSE_CYCLES));
      end
    end else begin
      idle_cycles = 0;
      closed_seen = 1'b0;
    end
  end

  // SUMMARY
  final begin
    if (violations == 0) begin
      $display("FIFO TIMING PASS %m: %0d reads, %0d rewrites, least %0.2f cycles after a write and %0.2f before the next, %0d idle gate closures",
               reads, rewrites, least_after, least_before, closures);
    end else begin
      $display("FIFO TIMING FAIL %m: %0d violations in %0d reads", violations, reads);
    end
  end

endmodule

bind dac_fifo fifo_timing_monitor u_timing_monitor (
  .clk_core   (clk_core),
  .write      (write),
  .write_tag  (write_tag),
  .clk_dac    (clk_dac),
  .word_valid (word_valid),
  .index      (index),
  .read_rst_n (read_rst_n),
  .idle_known (idle_known),
  .read_open  (read_open)
);
