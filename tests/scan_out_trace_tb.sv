module histogram_read_watch #(
    parameter int LANE = 0
) (
    input logic        read_clock,
    input logic        read_memory_enable,
    input logic        read_enable,
    input logic [7:0]  read_address,
    input logic [31:0] read_data,
    input logic        write_clock,
    input logic        write_memory_enable,
    input logic        write_enable,
    input logic [7:0]  write_address,
    input logic [31:0] write_data,
    input logic        read_is_access,
    input logic        read_is_write,
    input logic        watching
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {NEVER_WRITTEN, WRITTEN_UNKNOWN, WRITTEN_KNOWN} word_state_t;

  typedef struct {
    real         time_ns;
    logic [7:0]  address;
    word_state_t state;
    bit          access;
    bit          access_write;
    logic [31:0] data;
  } read_t;

  // SHADOW OF THE WORDS
  // Each word is known once a write with no unknown bit has reached it, and unknown again when a
  // write with one does.
  word_state_t word_state[256];

  longint reads = 0;
  longint unknown_controls = 0;
  longint unknown_returns[3] = '{0, 0, 0};
  longint unknown_writes = 0;
  longint unknown_into_known = 0;
  longint event_reads_unknown = 0;
  longint access_reads_unknown = 0;
  bit     read_never_written[256];
  read_t  first_unknown;
  bit     first_unknown_seen = 0;
  read_t  last_known;
  bit     last_known_seen = 0;
  string  first_fault;
  bit     fault_seen = 0;
  read_t  recent[$];
  read_t  pending;
  bit     pending_valid = 0;

  initial
    for (int a = 0; a < 256; a++) begin
      word_state[a] = NEVER_WRITTEN;
      read_never_written[a] = 0;
    end

  function automatic string state_name(word_state_t state);
    case (state)
      NEVER_WRITTEN:   return "never written";
      WRITTEN_UNKNOWN: return "last written with unknown bits";
      default:         return "last written with known data";
    endcase
  endfunction

  function automatic string describe(read_t item);
    return $sformatf("%0.3f ns, address 0x%02h (pixel %0d, bin %0d), %s, word %s, A_DOUT %h", item.time_ns,
                     item.address, item.address[7:4], item.address[3:0],
                     item.access ? (item.access_write ? "register write" : "register read") : "event count",
                     state_name(item.state), item.data);
  endfunction

  // WRITE PORT
  always @(posedge write_clock) begin
    if ($isunknown(write_memory_enable) || $isunknown(write_enable)) begin
      if (watching) unknown_controls++;
    end else if (write_memory_enable && write_enable) begin
      if ($isunknown(write_address)) begin
        unknown_controls++;
      end else if ($isunknown(write_data)) begin
        unknown_writes++;
        if (word_state[write_address] == WRITTEN_KNOWN) begin
          unknown_into_known++;
          if (!fault_seen) begin
            fault_seen = 1;
            first_fault = $sformatf("unknown bits written into a known word, %0.3f ns, address 0x%02h, B_DIN %h",
                                    $realtime, write_address, write_data);
          end
        end
        word_state[write_address] = WRITTEN_UNKNOWN;
      end else begin
        word_state[write_address] = WRITTEN_KNOWN;
      end
    end
  end

  // READ PORT
  // The model updates A_DOUT only on a read, so the read is kept until its data arrives.
  always @(posedge read_clock) begin
    if ($isunknown(read_memory_enable) || $isunknown(read_enable)) begin
      if (watching) unknown_controls++;
    end else if (read_memory_enable && read_enable) begin
      reads++;
      pending = '{$realtime, read_address, NEVER_WRITTEN, read_is_access === 1'b1, read_is_write === 1'b1, 'x};
      if (!$isunknown(read_address)) pending.state = word_state[read_address];
      else if (!fault_seen) begin
        fault_seen = 1;
        first_fault = $sformatf("read with an unknown address, %0.3f ns, A_ADDR %b", $realtime, read_address);
      end
      pending_valid = 1;
      #0.001;
      if (pending_valid) read_arrived();
    end
  end

  always @(read_data) if (pending_valid) read_arrived();

  function automatic void read_arrived();
    pending_valid = 0;
    pending.data = read_data;
    recent.push_back(pending);
    if (recent.size() > 4) void'(recent.pop_front());
    if (!$isunknown(read_data)) begin
      last_known = pending;
      last_known_seen = 1;
      return;
    end
    unknown_returns[pending.state]++;
    if (pending.access) access_reads_unknown++;
    else event_reads_unknown++;
    if (pending.state == NEVER_WRITTEN) read_never_written[pending.address] = 1;
    if (!first_unknown_seen) begin
      first_unknown_seen = 1;
      first_unknown = pending;
    end
    if (pending.state == WRITTEN_KNOWN && !fault_seen) begin
      fault_seen = 1;
      first_fault = {"unknown bits read from a known word, ", describe(pending)};
    end
  endfunction

  // RESULT
  function automatic void report();
    int words;
    words = 0;
    for (int a = 0; a < 256; a++) if (read_never_written[a]) words++;
    $display("TRACE histogram %0d: %0d reads, %0d returned unknown bits (%0d of words never written, %0d of words last written unknown, %0d of known words), %0d by events and %0d by register accesses",
             LANE, reads, unknown_returns[0] + unknown_returns[1] + unknown_returns[2], unknown_returns[0],
             unknown_returns[1], unknown_returns[2], event_reads_unknown, access_reads_unknown);
    $display("TRACE histogram %0d: %0d writes of unknown bits, %0d of them into known words, %0d distinct words read before any write, %0d unknown enables or addresses",
             LANE, unknown_writes, unknown_into_known, words, unknown_controls);
    if (first_unknown_seen) $display("TRACE histogram %0d: first unknown read %s", LANE, describe(first_unknown));
    if (last_known_seen) $display("TRACE histogram %0d: last known read %s", LANE, describe(last_known));
    foreach (recent[k]) $display("TRACE histogram %0d: last reads %0d: %s", LANE, k + 1 - recent.size(), describe(recent[k]));
    if (fault_seen) $display("TRACE FAULT histogram %0d: %s", LANE, first_fault);
    if (unknown_controls > 0)
      $display("TRACE FAULT histogram %0d: %0d clock edges with an unknown enable or write address after the core reset", LANE,
               unknown_controls);
  endfunction

endmodule

module scan_out_trace_tb;
  timeunit 1ns;
  timeprecision 1ps;

  scan_out_tb check ();

  localparam int CHAINS = 16;

  bit watching = 0;

  always @(posedge check.bench.core_rst_n) watching = 1;

  // HISTOGRAM SRAMS
  // The read port is watched at the macro's pins, the op kind at the pipeline's first stage, which
  // is the op that the read serves.
  histogram_read_watch #(.LANE(0)) u_watch0 (
      .read_clock          (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .A_CLK),
      .read_memory_enable  (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .A_MEN),
      .read_enable         (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .A_REN),
      .read_address        (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .A_ADDR),
      .read_data           (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .A_DOUT),
      .write_clock         (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .B_CLK),
      .write_memory_enable (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .B_MEN),
      .write_enable        (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .B_WEN),
      .write_address       (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .B_ADDR),
      .write_data          (check.bench.dut.\u_phase_histogram0.u_histogram_ram.u_cell .B_DIN),
      .read_is_access      (check.bench.dut.\u_phase_histogram0.stage1_access ),
      .read_is_write       (check.bench.dut.\u_phase_histogram0.stage1_write ),
      .watching            (watching)
  );

  histogram_read_watch #(.LANE(1)) u_watch1 (
      .read_clock          (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .A_CLK),
      .read_memory_enable  (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .A_MEN),
      .read_enable         (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .A_REN),
      .read_address        (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .A_ADDR),
      .read_data           (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .A_DOUT),
      .write_clock         (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .B_CLK),
      .write_memory_enable (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .B_MEN),
      .write_enable        (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .B_WEN),
      .write_address       (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .B_ADDR),
      .write_data          (check.bench.dut.\u_phase_histogram1.u_histogram_ram.u_cell .B_DIN),
      .read_is_access      (check.bench.dut.\u_phase_histogram1.stage1_access ),
      .read_is_write       (check.bench.dut.\u_phase_histogram1.stage1_write ),
      .watching            (watching)
  );

  histogram_read_watch #(.LANE(2)) u_watch2 (
      .read_clock          (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .A_CLK),
      .read_memory_enable  (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .A_MEN),
      .read_enable         (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .A_REN),
      .read_address        (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .A_ADDR),
      .read_data           (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .A_DOUT),
      .write_clock         (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .B_CLK),
      .write_memory_enable (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .B_MEN),
      .write_enable        (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .B_WEN),
      .write_address       (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .B_ADDR),
      .write_data          (check.bench.dut.\u_phase_histogram2.u_histogram_ram.u_cell .B_DIN),
      .read_is_access      (check.bench.dut.\u_phase_histogram2.stage1_access ),
      .read_is_write       (check.bench.dut.\u_phase_histogram2.stage1_write ),
      .watching            (watching)
  );

  histogram_read_watch #(.LANE(3)) u_watch3 (
      .read_clock          (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .A_CLK),
      .read_memory_enable  (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .A_MEN),
      .read_enable         (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .A_REN),
      .read_address        (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .A_ADDR),
      .read_data           (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .A_DOUT),
      .write_clock         (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .B_CLK),
      .write_memory_enable (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .B_MEN),
      .write_enable        (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .B_WEN),
      .write_address       (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .B_ADDR),
      .write_data          (check.bench.dut.\u_phase_histogram3.u_histogram_ram.u_cell .B_DIN),
      .read_is_access      (check.bench.dut.\u_phase_histogram3.stage1_access ),
      .read_is_write       (check.bench.dut.\u_phase_histogram3.stage1_write ),
      .watching            (watching)
  );

  // CHAIN TAILS
  real tail_unknown_from[CHAINS];
  real tail_known_from[CHAINS];
  real tail_first_unknown[CHAINS];
  int  tail_unknown_spells[CHAINS];
  logic [CHAINS-1:0] tail_before = 'x;

  initial
    for (int i = 0; i < CHAINS; i++) begin
      tail_unknown_from[i] = -1.0;
      tail_known_from[i] = -1.0;
      tail_first_unknown[i] = -1.0;
      tail_unknown_spells[i] = 0;
    end

  always @(check.chain_tail)
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(check.chain_tail[i]) && !$isunknown(tail_before[i])) begin
        tail_unknown_from[i] = $realtime;
        if (watching) begin
          if (tail_unknown_spells[i] == 0) tail_first_unknown[i] = $realtime;
          tail_unknown_spells[i]++;
        end
      end
      if (!$isunknown(check.chain_tail[i]) && $isunknown(tail_before[i])) tail_known_from[i] = $realtime;
      tail_before[i] = check.chain_tail[i];
    end

  final begin
    for (int i = 0; i < CHAINS; i++)
      if ($isunknown(check.chain_tail[i]))
        $display("TRACE chain %0d: tail unknown at the end, from %0.3f ns on, last known from %0.3f ns, first unknown after the core reset at %0.3f ns, %0d spells since",
                 i, tail_unknown_from[i], tail_known_from[i], tail_first_unknown[i], tail_unknown_spells[i]);
    u_watch0.report();
    u_watch1.report();
    u_watch2.report();
    u_watch3.report();
  end

endmodule
