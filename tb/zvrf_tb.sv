module zvrf_tb;

  localparam int SLOTS = 64;
  localparam int FIFO_DEPTH = 8;
  localparam int ERROR_LIMIT = 10;
  localparam logic [31:0] ID_VALUE = 32'h5A56_0108;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SMP_CFG = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SCRATCH = 12'h010;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_DESPREAD = 4'd1;
  localparam logic [3:0] OP_GATHER = 4'd2;
  localparam logic [3:0] OP_MAP_LOAD = 4'd3;
  localparam logic [3:0] OP_MAP_ADD = 4'd4;
  localparam logic [3:0] OP_MAP_ADDI = 4'd5;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_TAGGED = 1;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        op_valid = 1'b0;
  wire         op_ready;
  logic [63:0] op_data = '0;

  logic         smp_tvalid = 1'b0;
  wire          smp_tready;
  logic [255:0] smp_tdata = '0;

  wire          sym_tvalid;
  logic         sym_tready = 1'b0;
  wire  [255:0] sym_tdata;
  wire          sym_tlast;
  wire  [2:0]   sym_tid;

  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  wire         axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  wire         axil_bvalid;
  logic        axil_bready = 1'b0;
  wire  [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  logic [11:0] axil_araddr = '0;
  wire         axil_rvalid;
  logic        axil_rready = 1'b0;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  zinnia_vrf dut (.*);

  // run control
  string test_name = "";
  int errors = 0;
  int core_edge_count = 0;
  int cfg_edge_count = 0;
  int watchdog_cycles = 20000;
  real period_ns = 1.0;

  task automatic finish_run();
    report_latency();
    $display("longest hold %0d stall cycles, %0d up to a bank-conflict stall (bound %0d)", longest_hold,
             longest_conflict_hold, stall_bound);
    $display("held cycles %0d, of which op_ready showed %0d", held_cycles, port_held_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test=%s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR core cycle %0d: %s", core_edge_count, message);
    if (errors == ERROR_LIMIT)
      finish_run();
  endtask

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (core_edge_count > watchdog_cycles) begin
      fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // clocks, edges of cfg_clk aligned with every other edge of core_clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // op words
  function automatic logic [63:0] op_despread(input int smap, input int sptr, input int omap, input int half,
                                              input bit clear, input bit dump, input bit to_bank, input int dmap_tag,
                                              input int shift, input bit postinc, input bit rel, input bit wait_next,
                                              input int wait_half, input logic [31:0] code);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_DESPREAD;
    word[59:56] = 4'(smap);
    word[55:53] = 3'(sptr);
    word[52:49] = 4'(omap);
    word[48] = half[0];
    word[47] = clear;
    word[46] = dump;
    word[45] = to_bank;
    word[44:41] = to_bank ? 4'(dmap_tag) : {1'b0, 3'(dmap_tag)};
    word[40:38] = 3'(shift);
    word[37] = postinc;
    word[36] = rel;
    word[35] = wait_next;
    word[34] = wait_half[0];
    word[31:0] = code;
    return word;
  endfunction

  function automatic logic [63:0] op_gather(input int smap, input int sptr, input int omap, input bit to_bank,
                                            input int dmap_tag, input int dbank, input bit wait_next, input int wait_half);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_GATHER;
    word[59:56] = 4'(smap);
    word[55:53] = 3'(sptr);
    word[52:49] = 4'(omap);
    word[45] = to_bank;
    word[44:41] = to_bank ? 4'(dmap_tag) : {1'b0, 3'(dmap_tag)};
    word[40:38] = 3'(dbank);
    word[35] = wait_next;
    word[34] = wait_half[0];
    return word;
  endfunction

  function automatic logic [63:0] op_map_load(input int map, input bit upper, input int p0, input int p1,
                                              input int p2, input int p3);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_MAP_LOAD;
    word[59:56] = 4'(map);
    word[55] = upper;
    word[8:0] = 9'(p0);
    word[17:9] = 9'(p1);
    word[26:18] = 9'(p2);
    word[35:27] = 9'(p3);
    return word;
  endfunction

  function automatic logic [63:0] op_map_add(input int dst, input int a, input int b, input int mask);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_MAP_ADD;
    word[59:56] = 4'(dst);
    word[52:49] = 4'(a);
    word[44:41] = 4'(b);
    word[7:0] = 8'(mask);
    return word;
  endfunction

  function automatic logic [63:0] op_map_addi(input int dst, input int a, input int immediate, input int mask);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_MAP_ADDI;
    word[59:56] = 4'(dst);
    word[52:49] = 4'(a);
    word[16:8] = 9'(immediate);
    word[7:0] = 8'(mask);
    return word;
  endfunction

  // unused fields carry noise, which the block must ignore
  function automatic logic [63:0] op_nop(input bit noisy);
    logic [63:0] word;
    word = noisy ? {$urandom, $urandom} : '0;
    word[63:60] = OP_NOP;
    return word;
  endfunction

  function automatic bit is_despread(input logic [63:0] word);
    return word[63:60] == OP_DESPREAD;
  endfunction

  function automatic bit is_gather(input logic [63:0] word);
    return word[63:60] == OP_GATHER;
  endfunction

  function automatic bit is_wait_op(input logic [63:0] word);
    return (is_despread(word) || is_gather(word)) && word[35];
  endfunction

  function automatic logic [7:0] read_banks(input logic [63:0] word);
    if (is_despread(word))
      return word[48] ? 8'hAA : 8'h55;
    if (is_gather(word))
      return 8'hFF;
    return 8'h00;
  endfunction

  function automatic logic [7:0] writeback_banks(input logic [63:0] word);
    if (is_despread(word) && word[46] && word[45])
      return word[48] ? 8'h55 : 8'hAA;
    if (is_gather(word) && word[45])
      return 8'h01 << word[40:38];
    return 8'h00;
  endfunction

  function automatic int stream_words(input logic [63:0] word);
    if (is_despread(word) && word[46] && !word[45])
      return 4;
    if (is_gather(word) && !word[45])
      return 1;
    return 0;
  endfunction

  // arithmetic
  function automatic int wrap20(input int value);
    logic [19:0] bits;
    bits = value[19:0];
    return bits[19] ? int'(bits) - (1 << 20) : int'(bits);
  endfunction

  function automatic logic [15:0] round_result(input int accumulator, input logic [2:0] shift_code);
    longint value;
    int shift;
    shift = shift_code > 3'd4 ? 4 : int'(shift_code);
    value = longint'(accumulator);
    if (shift > 0)
      value = (value + (longint'(1) << (shift - 1))) >>> shift;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  function automatic void lane_sum(input logic [255:0] sample, input logic [31:0] code, input int lane,
                                   output int sum_i, output int sum_q);
    int chip_i;
    int chip_q;
    int real_sign;
    int imag_sign;
    sum_i = 0;
    sum_q = 0;
    for (int index = 2 * lane; index < 2 * lane + 2; index++) begin
      chip_i = int'($signed(sample[16*index +: 8]));
      chip_q = int'($signed(sample[16*index+8 +: 8]));
      real_sign = code[2*index] ? -1 : 1;
      imag_sign = code[2*index+1] ? -1 : 1;
      sum_i += real_sign * chip_i - imag_sign * chip_q;
      sum_q += imag_sign * chip_i + real_sign * chip_q;
    end
  endfunction

  function automatic void beat_address(input bit linear, input int half, input int beat, output int bank, output int row);
    if (linear) begin
      bank = 2 * (beat / 64) + half;
      row = beat % 64;
    end else begin
      bank = 2 * (beat % 4) + half;
      row = beat / 4;
    end
  endfunction

  // core model
  logic [255:0] mem [8][64];
  bit mem_written [8][64];
  logic [8:0] maps [16][8];
  int acc_i [4][8];
  int acc_q [4][8];
  bit filled [2];
  bit released [2];
  bit spent [2];
  int writer_half = 0;
  int writer_beat = 0;
  bit mode = 1'b0;
  bit illegal_op = 1'b0;
  bit waiting = 1'b0;
  int wait_half = 0;

  bit stall_q = 1'b0;
  bit fifo_full_q = 1'b0;
  bit r2_held = 1'b0;
  bit r5_new = 1'b0;
  int p0 = -1;
  int r1 = -1;
  int r2 = -1;
  int rs = -1;
  int r3 = -1;
  int r4 = -1;
  int acs = -1;
  int r5 = -1;
  int port_q [$];

  logic [63:0] rec_word [SLOTS];
  int rec_id [SLOTS];
  int rec_issue [SLOTS];
  int rec_stalls [SLOTS];
  logic [8:0] rec_src [SLOTS][8];
  logic [5:0] rec_dst [SLOTS][8];
  logic [255:0] rec_read [SLOTS][8];
  logic [255:0] rec_result [SLOTS][4];
  int ops_accepted = 0;

  int wq_bank [$];
  int wq_row [$];
  int wq_earliest [$];
  int wq_last_of_half [$];
  logic [255:0] wq_data [$];
  int beats_accepted = 0;

  logic [255:0] fifo_data [$];
  bit fifo_last [$];
  logic [2:0] fifo_tid [$];
  int fifo_issue [$];
  int fifo_stalls [$];
  int fifo_ahead [$];
  int fifo_push [$];
  int fifo_engine [$];
  bit out_valid = 1'b0;
  logic [255:0] out_data = '0;
  bit out_last = 1'b0;
  logic [2:0] out_tid = '0;
  int last_sym_ready_low = 0;

  bit core_checks = 1'b0;
  bit core_in_reset = 1'b0;
  int core_zero_from = 0;
  int core_zero_until = 0;
  int core_rise_cycle = -1;
  int smp_blank_until = 0;
  bit smp_free_before = 1'b0;
  bit release_pending [2];

  int stat_conflict_stalls = 0;
  int stat_fifo_stalls = 0;
  int stat_held_reads = 0;
  int stat_stall_run = 0;
  int stat_longest_stall_run = 0;
  int stat_latency_checks = 0;
  int stat_words = 0;
  int stat_unstalled_words = 0;
  int stat_unstalled_min = 0;
  int stat_unstalled_max = 0;
  int stat_engine_words [4] = '{4{0}};
  int stat_engine_min [4] = '{4{0}};
  int stat_engine_max [4] = '{4{0}};
  int stall_bound = 1;
  int hold_length = 0;
  int longest_hold = 0;
  int longest_conflict_hold = 0;
  int port_held_cycles = 0;
  int held_cycles = 0;
  bit held_before = 1'b0;
  bit held_before_full = 1'b0;
  bit measure = 1'b0;
  int measure_first = -1;
  int measure_last = -1;
  int measure_ops = 0;

  logic [263:0] expected_words [$];
  bit expect_from_file = 1'b0;
  int file_words_matched = 0;

  int held_release_reads = 0;
  int restart_due = -1;
  int restart_edge = -1;
  int void_release_reads = 0;
  int void_release_edge = -1;
  int reset_edge_ops = 0;
  int reset_edge_beats = 0;
  int reset_port_ops = 0;
  int release_edge [2] = '{-1, -1};
  int accept_edges [$];
  int fill_edges [$];
  int beat_zero_edges [$];
  bit stop_traffic = 1'b0;
  bit traffic_done = 1'b0;

  task automatic model_core_reset();
    stall_q = 1'b0;
    fifo_full_q = 1'b0;
    r2_held = 1'b0;
    r5_new = 1'b0;
    p0 = -1;
    r1 = -1;
    r2 = -1;
    rs = -1;
    r3 = -1;
    r4 = -1;
    acs = -1;
    r5 = -1;
    port_q.delete();
    wq_bank.delete();
    wq_row.delete();
    wq_earliest.delete();
    wq_last_of_half.delete();
    wq_data.delete();
    fifo_data.delete();
    fifo_last.delete();
    fifo_tid.delete();
    fifo_issue.delete();
    fifo_stalls.delete();
    fifo_ahead.delete();
    fifo_push.delete();
    fifo_engine.delete();
    out_valid = 1'b0;
    for (int m = 0; m < 16; m++)
      for (int k = 0; k < 8; k++)
        maps[m][k] = '0;
    for (int e = 0; e < 4; e++)
      for (int l = 0; l < 8; l++) begin
        acc_i[e][l] = 0;
        acc_q[e][l] = 0;
      end
    model_restart();
    waiting = 1'b0;
    restart_due = -1;
  endtask

  task automatic model_restart();
    filled[0] = 1'b0;
    filled[1] = 1'b0;
    released[0] = 1'b1;
    released[1] = 1'b1;
    spent[0] = 1'b0;
    spent[1] = 1'b0;
    release_pending[0] = 1'b0;
    release_pending[1] = 1'b0;
    writer_half = 0;
    writer_beat = 0;
    wq_bank.delete();
    wq_row.delete();
    wq_earliest.delete();
    wq_last_of_half.delete();
    wq_data.delete();
  endtask

  function automatic int words_in(input int slot);
    return slot < 0 ? 0 : stream_words(rec_word[slot]);
  endfunction

  function automatic bit pipeline_empty();
    return port_q.size() == 0 && p0 < 0 && r1 < 0 && r2 < 0 && rs < 0 && r3 < 0 && r4 < 0 && acs < 0 && r5 < 0
           && fifo_data.size() == 0 && !out_valid;
  endfunction

  task automatic check_core_outputs(input int cycle);
    bit free_now;
    if (!core_checks || cycle < core_zero_from)
      return;

    if (core_in_reset || cycle <= core_zero_until) begin
      if (op_ready !== 1'b0)
        fail("op_ready is not 0 during a core reset");
      if (smp_tready !== 1'b0)
        fail("smp_tready is not 0 during a core reset");
      if (sym_tvalid !== 1'b0)
        fail("sym_tvalid is not 0 during a core reset");
      smp_free_before = 1'b0;
      return;
    end

    if (cycle == core_rise_cycle && (op_ready !== 1'b1 || smp_tready !== 1'b1))
      fail($sformatf("op_ready %b and smp_tready %b must rise at R+2", op_ready, smp_tready));

    // symbol stream, every cycle
    if (sym_tvalid !== out_valid) begin
      fail($sformatf("sym_tvalid is %b, expected %b", sym_tvalid, out_valid));
    end else if (out_valid) begin
      if (sym_tdata !== out_data)
        fail($sformatf("sym_tdata %h, expected %h", sym_tdata, out_data));
      if (sym_tlast !== out_last || sym_tid !== out_tid)
        fail($sformatf("sym_tlast %b sym_tid %0d, expected %b %0d", sym_tlast, sym_tid, out_last, out_tid));
    end

    // op port
    if (waiting && op_ready !== 1'b0)
      fail($sformatf("op_ready is 1 while the op port waits for half %0d to be filled", wait_half));
    if (!waiting && port_q.size() == 0 && op_ready !== 1'b1)
      fail("op_ready is 0 with the op port empty");

    // sample writer
    free_now = wq_bank.size() == 0 && (writer_beat != 0 || released[writer_half]);
    if (cycle >= smp_blank_until) begin
      if (writer_beat == 0 && !released[writer_half] && smp_tready !== 1'b0)
        fail($sformatf("smp_tready is 1 although half %0d is not released", writer_half));
      if (free_now && smp_free_before && smp_tready !== 1'b1)
        fail("smp_tready is 0 with the sample writer empty");
    end
    smp_free_before = free_now;
  endtask

  task automatic read_operands(input int slot, input int t, input logic [7:0] banks);
    logic [63:0] word;
    int row;
    word = rec_word[slot];
    for (int b = 0; b < 8; b++) begin
      if (banks[b]) begin
        row = int'(rec_src[slot][b][8:3]);
        if (!mem_written[b][row])
          fail($sformatf("bench: op %0d reads bank %0d row %0d, which was never written", rec_id[slot], b, row));
        rec_read[slot][b] = mem[b][row];
      end
    end
    if (is_gather(word))
      for (int b = 0; b < 8; b++)
        rec_result[slot][0][32*b +: 32] = rec_read[slot][b][32*int'(rec_src[slot][b][2:0]) +: 32];
    // a release taken at or before the edge at which a RESTART acts releases no fill, whenever it reads
    if (is_despread(word) && word[36]) begin
      if (accept_edges[rec_id[slot]] <= restart_edge) begin
        void_release_reads++;
        void_release_edge = t;
      end else begin
        released[word[48]] = 1'b1;
        release_edge[word[48]] = t;
        release_pending[word[48]] = 1'b0;
        if (t > rec_issue[slot] + 3)
          held_release_reads++;
      end
    end
  endtask

  task automatic decode(input int slot);
    logic [63:0] word;
    logic [8:0] pointer;
    logic [8:0] destination;
    logic [8:0] first [8];
    logic [8:0] second [8];
    int smap;
    int sptr;
    int omap;
    word = rec_word[slot];
    smap = int'(word[59:56]);
    sptr = int'(word[55:53]);
    omap = int'(word[52:49]);
    case (word[63:60])
      OP_DESPREAD, OP_GATHER: begin
        pointer = maps[smap][sptr];
        destination = maps[word[44:41]][sptr];
        for (int b = 0; b < 8; b++) begin
          rec_src[slot][b] = b == 0 ? pointer : pointer + maps[omap][b];
          if (is_despread(word))
            rec_dst[slot][b] = b == 0 ? destination[8:3] : 6'((destination + maps[omap][b]) >> 3);
          else
            rec_dst[slot][b] = destination[8:3];
        end
        if (is_despread(word) && word[37])
          maps[smap][sptr] = pointer + 9'd8;
      end
      OP_MAP_LOAD: begin
        for (int k = 0; k < 4; k++)
          maps[smap][4*int'(word[55]) + k] = word[9*k +: 9];
      end
      OP_MAP_ADD, OP_MAP_ADDI: begin
        for (int k = 0; k < 8; k++) begin
          first[k] = maps[omap][k];
          second[k] = word[63:60] == OP_MAP_ADD ? maps[word[44:41]][k] : word[16:8];
        end
        for (int k = 0; k < 8; k++)
          if (word[k])
            maps[smap][k] = first[k] + second[k];
      end
      OP_NOP: begin
      end
      default: illegal_op = 1'b1;
    endcase
  endtask

  task automatic accumulate(input int slot, input int t);
    logic [63:0] word;
    int bank;
    int sum_i;
    int sum_q;
    word = rec_word[slot];
    if (!is_despread(word))
      return;
    if (measure) begin
      if (measure_first < 0)
        measure_first = t;
      measure_last = t;
      measure_ops++;
    end
    for (int e = 0; e < 4; e++) begin
      bank = 2 * e + int'(word[48]);
      for (int l = 0; l < 8; l++) begin
        lane_sum(rec_read[slot][bank], word[31:0], l, sum_i, sum_q);
        if (word[47]) begin
          acc_i[e][l] = 0;
          acc_q[e][l] = 0;
        end
        acc_i[e][l] = wrap20(acc_i[e][l] + sum_i);
        acc_q[e][l] = wrap20(acc_q[e][l] + sum_q);
        rec_result[slot][e][32*l +: 16] = round_result(acc_i[e][l], word[40:38]);
        rec_result[slot][e][32*l+16 +: 16] = round_result(acc_q[e][l], word[40:38]);
      end
    end
  endtask

  task automatic write_back(input int slot);
    logic [63:0] word;
    int bank;
    int row;
    word = rec_word[slot];
    if (is_despread(word)) begin
      for (int e = 0; e < 4; e++) begin
        bank = 2 * e + 1 - int'(word[48]);
        row = int'(rec_dst[slot][bank]);
        mem[bank][row] = rec_result[slot][e];
        mem_written[bank][row] = 1'b1;
      end
    end else begin
      bank = int'(word[40:38]);
      row = int'(rec_dst[slot][0]);
      mem[bank][row] = rec_result[slot][0];
      mem_written[bank][row] = 1'b1;
    end
  endtask

  task automatic push_words(input int slot, input int t);
    logic [63:0] word;
    int count;
    word = rec_word[slot];
    count = stream_words(word);
    if (t != rec_issue[slot] + 8 + rec_stalls[slot])
      fail($sformatf("bench: op %0d pushed at %0d, issue %0d with %0d stall cycles", rec_id[slot], t,
                     rec_issue[slot], rec_stalls[slot]));
    for (int k = 0; k < count; k++) begin
      fifo_ahead.push_back(fifo_data.size());
      fifo_data.push_back(count == 4 ? rec_result[slot][k] : rec_result[slot][0]);
      fifo_last.push_back(count == 1 || k == 3);
      fifo_tid.push_back(word[43:41]);
      fifo_issue.push_back(rec_issue[slot]);
      fifo_stalls.push_back(rec_stalls[slot]);
      fifo_push.push_back(t);
      fifo_engine.push_back(count == 4 ? k : -1);
      if (expect_from_file) begin
        logic [263:0] expected;
        if (expected_words.size() == 0) begin
          fail("the Python vectors end before the bench model's words");
        end else begin
          expected = expected_words.pop_front();
          if (expected[258:256] != word[43:41] || expected[259] != fifo_last[$]
              || expected[255:0] != fifo_data[$])
            fail($sformatf("bench model and Python vectors differ at word %0d: %h against %h", file_words_matched,
                           {fifo_last[$], fifo_tid[$], fifo_data[$]}, expected[259:0]));
          file_words_matched++;
        end
      end
    end
    if (fifo_data.size() > FIFO_DEPTH)
      fail("bench: symbol FIFO model holds more than 8 words");
  endtask

  function automatic void widen(inout int words, inout int low, inout int high, input int value);
    if (words == 0 || value < low)
      low = value;
    if (words == 0 || value > high)
      high = value;
    words++;
  endfunction

  task automatic pop_word(input int t);
    int latency;
    int engine;
    out_valid = 1'b1;
    out_data = fifo_data.pop_front();
    out_last = fifo_last.pop_front();
    out_tid = fifo_tid.pop_front();
    stat_words++;
    // latency rule of the interface, checked where the stream was ready since the push
    if (last_sym_ready_low < fifo_push[0]) begin
      latency = 9 + fifo_stalls[0] + fifo_ahead[0];
      stat_latency_checks++;
      if (t - fifo_issue[0] != latency)
        fail($sformatf("bench: word latency %0d, rule gives %0d", t - fifo_issue[0], latency));

      // words without stalls
      if (fifo_stalls[0] == 0 && fifo_ahead[0] == 0)
        widen(stat_unstalled_words, stat_unstalled_min, stat_unstalled_max, t - fifo_issue[0]);

      // dump words with only their own dump ahead
      engine = fifo_engine[0];
      if (engine >= 0 && fifo_stalls[0] == 0 && fifo_ahead[0] == engine)
        widen(stat_engine_words[engine], stat_engine_min[engine], stat_engine_max[engine],
              t - fifo_issue[0] - fifo_ahead[0]);
    end
    void'(fifo_issue.pop_front());
    void'(fifo_stalls.pop_front());
    void'(fifo_ahead.pop_front());
    void'(fifo_push.pop_front());
    void'(fifo_engine.pop_front());
  endtask

  function automatic logic [7:0] writer_bank_next(input int t, input logic [7:0] writeback_now, input logic [7:0] held_now);
    int index;
    if (wq_bank.size() == 0)
      return 8'h00;
    index = 1;
    if (wq_earliest[0] > t || writeback_now[wq_bank[0]] || held_now[wq_bank[0]])
      index = 0;
    if (index < wq_bank.size() && wq_earliest[index] <= t + 1)
      return 8'h01 << wq_bank[index];
    return 8'h00;
  endfunction

  task automatic bank_writes(input int t, input logic [7:0] writeback_now, input logic [7:0] held_now,
                             output logic [7:0] written);
    int bank;
    int row;
    written = writeback_now;
    if (writeback_now != 8'h00)
      write_back(r5);
    if (wq_bank.size() > 0 && wq_earliest[0] <= t) begin
      bank = wq_bank[0];
      if (!writeback_now[bank] && !held_now[bank]) begin
        row = wq_row[0];
        mem[bank][row] = wq_data[0];
        mem_written[bank][row] = 1'b1;
        written[bank] = 1'b1;
        if (wq_last_of_half[0] >= 0) begin
          filled[wq_last_of_half[0]] = 1'b1;
          fill_edges.push_back(t);
        end
        void'(wq_bank.pop_front());
        void'(wq_row.pop_front());
        void'(wq_earliest.pop_front());
        void'(wq_last_of_half.pop_front());
        void'(wq_data.pop_front());
      end
    end
  endtask

  // each cycle is judged one edge late, because op_ready outside a wait is 0 only after a stall cycle of the DUT
  // and so adds the DUT's own holds to the model's
  // a full FIFO can hold an op for as long as sym_tready stays low, so only a bank-conflict stall cycle is bounded
  task automatic check_hold(input int cycle);
    bit port_held;
    if (!core_checks || core_in_reset || cycle <= core_zero_until) begin
      hold_length = 0;
      held_before = 1'b0;
      held_before_full = 1'b0;
      return;
    end

    port_held = op_ready === 1'b0 && !waiting;
    if (held_before || port_held) begin
      held_cycles++;
      port_held_cycles += int'(port_held);
      hold_length++;
      if (hold_length > longest_hold)
        longest_hold = hold_length;
      if (!held_before_full) begin
        if (hold_length > longest_conflict_hold)
          longest_conflict_hold = hold_length;
        if (hold_length > stall_bound)
          fail($sformatf("op held by a bank conflict in stall cycle %0d of its hold, bound %0d", hold_length,
                         stall_bound));
      end
    end else begin
      hold_length = 0;
    end
    held_before = stall_q;
    held_before_full = fifo_full_q;
  endtask

  task automatic core_edge(input int t);
    bit op_taken;
    bit beat_taken;
    bit sym_taken;
    bit restart_now;
    bit advance;
    bit fifo_full;
    bit conflict;
    bit stall_next;
    bit filled_before [2];
    bit released_before [2];
    bit fresh_before [2];
    bit release_taken [2];
    logic [7:0] reading;
    logic [7:0] held_now;
    logic [7:0] writeback_now;
    logic [7:0] writeback_next;
    logic [7:0] written;
    logic [7:0] writer_next;
    int slot;
    int bank;
    int row;

    op_taken = op_valid && op_ready;
    beat_taken = smp_tvalid && smp_tready;
    sym_taken = out_valid && sym_tready;
    if (!sym_tready)
      last_sym_ready_low = t - 1;

    check_core_outputs(t - 1);
    check_hold(t - 1);

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        // bank writes due at the reset edge were set up before it and still take place
        if (core_checks) begin
          writeback_now = (r5_new && r5 >= 0) ? writeback_banks(rec_word[r5]) : 8'h00;
          held_now = (!stall_q && r2 >= 0 && r2_held) ? read_banks(rec_word[r2]) : 8'h00;
          bank_writes(t, writeback_now, held_now, written);
          reset_edge_ops += int'(op_taken);
          reset_edge_beats += int'(beat_taken);
          reset_port_ops += port_q.size() + int'(p0 >= 0);
        end
        core_in_reset = 1'b1;
        core_zero_from = t;
        core_zero_until = 1 << 30;
      end
      core_checks = 1'b1;
      model_core_reset();
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_zero_until = t + 1;
      core_rise_cycle = t + 2;
    end
    if (!core_checks)
      return;

    // a RESTART acts at edge W+3 of its CMD write, unless a configuration reset at W or W+2 or a core reset drops it
    if (cfg_clk === 1'b1) begin
      if (!cfg_rst_n)
        restart_due = -1;
      else if (axil_awvalid && axil_awready && axil_wvalid && axil_wready && axil_awaddr == ADDR_CMD
               && axil_wdata[0])
        restart_due = t + 3;
    end
    restart_now = restart_due == t;
    if (restart_now) begin
      restart_edge = t;
      restart_due = -1;
    end

    filled_before = filled;
    released_before = released;
    advance = !stall_q;

    // stall decision for the next cycle, from this cycle's registers
    fifo_full = fifo_data.size() + words_in(r5) + words_in(acs) > FIFO_DEPTH;
    writeback_now = (r5_new && r5 >= 0) ? writeback_banks(rec_word[r5]) : 8'h00;
    held_now = (advance && r2 >= 0 && r2_held) ? read_banks(rec_word[r2]) : 8'h00;
    conflict = 1'b0;
    if (advance && r1 >= 0 && read_banks(rec_word[r1]) != 8'h00) begin
      writeback_next = acs >= 0 ? writeback_banks(rec_word[acs]) : 8'h00;
      writer_next = restart_now ? 8'h00 : writer_bank_next(t, writeback_now, held_now);
      conflict = (read_banks(rec_word[r1]) & (writeback_next | writer_next)) != 8'h00;
    end
    stall_next = fifo_full || conflict;

    // bank reads, then the writers, at this edge
    reading = 8'h00;
    if (advance && r2 >= 0) begin
      reading = read_banks(rec_word[r2]);
      if (reading != 8'h00) begin
        read_operands(r2, t, reading);
        if (r2_held)
          stat_held_reads++;
      end
    end
    bank_writes(t, writeback_now, held_now, written);
    if ((reading & written) != 8'h00)
      fail($sformatf("bench: model reads and writes bank mask %h at one edge", reading & written));

    // symbol FIFO and output register
    if (!out_valid || sym_taken) begin
      if (fifo_data.size() > 0)
        pop_word(t);
      else
        out_valid = 1'b0;
    end
    if (advance && r5 >= 0 && words_in(r5) > 0)
      push_words(r5, t);

    // pipeline
    if (advance) begin
      r5 = acs;
      r5_new = acs >= 0;
      acs = r4;
      if (acs >= 0)
        accumulate(acs, t);
      r4 = r3;
      r3 = rs;
      rs = r2;
      r2 = r1;
      r2_held = 1'b0;
      r1 = p0;
      if (r1 >= 0)
        decode(r1);
      p0 = -1;
      stat_stall_run = 0;
    end else begin
      r5_new = 1'b0;
      if (r2 >= 0)
        r2_held = 1'b1;
      foreach (rec_stalls[i])
        if (i == p0 || i == r1 || i == r2 || i == rs || i == r3 || i == r4 || i == acs || i == r5)
          rec_stalls[i]++;
      stat_stall_run++;
      if (stat_stall_run > stat_longest_stall_run)
        stat_longest_stall_run = stat_stall_run;
    end

    // op port
    // a wait passes only on a filled half that no despread taken so far has released, the waiting op included.
    // the release counts from its acceptance, three or more edges before its read sets the writer's bit.
    for (int h = 0; h < 2; h++) begin
      fresh_before[h] = filled_before[h] && !spent[h];
      release_taken[h] = 1'b0;
    end
    if (waiting && fresh_before[wait_half])
      waiting = 1'b0;
    if (op_taken) begin
      slot = ops_accepted % SLOTS;
      if (port_q.size() > 8)
        fail("the op port holds more than 8 ops that have not issued");
      rec_word[slot] = op_data;
      rec_id[slot] = ops_accepted;
      rec_stalls[slot] = 0;
      accept_edges.push_back(t);
      ops_accepted++;
      port_q.push_back(slot);
      if (is_despread(op_data) && op_data[36]) begin
        release_taken[op_data[48]] = 1'b1;
        spent[op_data[48]] = 1'b1;
      end
      if (is_wait_op(op_data) && !(fresh_before[op_data[34]] && !release_taken[op_data[34]])) begin
        waiting = 1'b1;
        wait_half = int'(op_data[34]);
      end
    end
    // an empty op port output register loads even at the edge that ends a stall cycle
    if ((advance || p0 < 0) && port_q.size() > 0) begin
      p0 = port_q.pop_front();
      rec_issue[p0] = t;
    end

    // sample writer input
    if (beat_taken) begin
      if (writer_beat == 0) begin
        if (!released_before[writer_half])
          fail($sformatf("beat 0 accepted into half %0d, which is not released", writer_half));
        if (release_edge[writer_half] == t)
          fail("bench: a release and beat 0 of one half at one edge");
        filled[writer_half] = 1'b0;
        released[writer_half] = 1'b0;
        // a release taken at this edge reads during the new fill and so spends it
        if (!release_taken[writer_half])
          spent[writer_half] = 1'b0;
        beat_zero_edges.push_back(t);
      end
      beat_address(mode, writer_half, writer_beat, bank, row);
      wq_bank.push_back(bank);
      wq_row.push_back(row);
      wq_earliest.push_back(t + 2);
      wq_last_of_half.push_back(writer_beat == 255 ? writer_half : -1);
      wq_data.push_back(smp_tdata);
      beats_accepted++;
      writer_beat++;
      if (writer_beat == 256) begin
        writer_beat = 0;
        writer_half = 1 - writer_half;
      end
      if (wq_bank.size() > 2)
        fail("the sample writer took a third beat");
    end

    // the beat due at this edge is written, and the ones behind it are dropped
    if (restart_now)
      model_restart();

    if (stall_next && fifo_full)
      stat_fifo_stalls++;
    else if (stall_next)
      stat_conflict_stalls++;
    stall_q = stall_next;
    fifo_full_q = fifo_full;
  endtask

  always @(posedge core_clk) begin
    core_edge_count++;
    core_edge(core_edge_count);
  end

  // AXI4-Stream rules at the symbol output
  bit sym_valid_before = 1'b0;
  bit sym_ready_before = 1'b0;
  logic [259:0] sym_before = '0;

  always @(posedge core_clk) begin
    if (core_checks && !core_in_reset && core_rst_n) begin
      if (sym_valid_before && !sym_ready_before) begin
        if (sym_tvalid !== 1'b1)
          fail("sym_tvalid dropped before sym_tready");
        else if ({sym_tlast, sym_tid, sym_tdata} !== sym_before)
          fail("symbol word changed while sym_tvalid waited for sym_tready");
      end
    end
    sym_valid_before = sym_tvalid === 1'b1 && core_rst_n;
    sym_ready_before = sym_tready;
    sym_before = {sym_tlast, sym_tid, sym_tdata};
  end

  // configuration model and AXI4-Lite rules
  logic [31:0] scratch = '0;
  bit smp_cfg_mode = 1'b0;
  bit cfg_checks = 1'b0;
  bit cfg_in_reset = 1'b0;
  int cfg_zero_from = 0;
  int cfg_zero_until = 0;
  logic [1:0] b_expected [$];
  logic [1:0] r_expected_resp [$];
  logic [31:0] r_expected_data [$];
  bit r_expected_known [$];
  logic [1:0] b_results [$];
  logic [33:0] r_results [$];
  bit b_valid_before = 1'b0;
  bit b_ready_before = 1'b0;
  logic [1:0] b_resp_before = '0;
  bit r_valid_before = 1'b0;
  bit r_ready_before = 1'b0;
  logic [33:0] r_word_before = '0;

  function automatic bit listed(input logic [11:0] address);
    return address == ADDR_ID || address == ADDR_SMP_CFG || address == ADDR_CMD || address == ADDR_STATUS
           || address == ADDR_SCRATCH;
  endfunction

  task automatic cfg_edge(input int t);
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    logic [1:0] resp;
    logic [33:0] word;
    int cycle;
    cycle = t - 1;

    if (cfg_checks && cycle >= cfg_zero_from) begin
      if (cfg_in_reset || cycle <= cfg_zero_until) begin
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
          fail($sformatf("AXI4-Lite ready or valid %b is not 0 during a configuration reset",
                         {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}));
      end else begin
        if (b_valid_before && !b_ready_before && (axil_bvalid !== 1'b1 || axil_bresp !== b_resp_before))
          fail("axil_bvalid or axil_bresp changed before axil_bready");
        if (r_valid_before && !r_ready_before && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== r_word_before))
          fail("axil_rvalid, axil_rdata or axil_rresp changed before axil_rready");
      end
    end

    if (!cfg_rst_n) begin
      if (!cfg_in_reset) begin
        cfg_in_reset = 1'b1;
        cfg_zero_from = t;
        cfg_zero_until = 1 << 30;
      end
      cfg_checks = 1'b1;
      scratch = '0;
      smp_cfg_mode = 1'b0;
      b_expected.delete();
      r_expected_resp.delete();
      r_expected_data.delete();
      r_expected_known.delete();
      b_valid_before = 1'b0;
      r_valid_before = 1'b0;
      return;
    end
    if (cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_zero_until = t + 1;
    end
    if (!cfg_checks)
      return;

    aw_taken = axil_awvalid && axil_awready;
    w_taken = axil_wvalid && axil_wready;
    b_taken = axil_bvalid && axil_bready;
    ar_taken = axil_arvalid && axil_arready;
    r_taken = axil_rvalid && axil_rready;

    if (aw_taken != w_taken)
      fail("write address and write data were not taken at one edge");
    if (axil_bvalid === 1'b1 && b_expected.size() == 0)
      fail("axil_bvalid without a write");
    if (axil_rvalid === 1'b1 && r_expected_resp.size() == 0)
      fail("axil_rvalid without a read");

    if (b_taken && b_expected.size() > 0) begin
      resp = b_expected.pop_front();
      if (axil_bresp !== resp)
        fail($sformatf("axil_bresp %0d, expected %0d", axil_bresp, resp));
      b_results.push_back(axil_bresp);
    end
    if (r_taken && r_expected_resp.size() > 0) begin
      resp = r_expected_resp.pop_front();
      word = {resp, r_expected_data.pop_front()};
      if (axil_rresp !== resp)
        fail($sformatf("axil_rresp %0d, expected %0d", axil_rresp, resp));
      if (r_expected_known.pop_front() && axil_rdata !== word[31:0])
        fail($sformatf("axil_rdata %h, expected %h", axil_rdata, word[31:0]));
      r_results.push_back({axil_rresp, axil_rdata});
    end

    if (aw_taken && w_taken) begin
      b_expected.push_back(listed(axil_awaddr) ? RESP_OKAY : RESP_SLVERR);
      if (axil_awaddr == ADDR_SCRATCH)
        scratch = axil_wdata;
      if (axil_awaddr == ADDR_SMP_CFG)
        smp_cfg_mode = axil_wdata[0];
    end
    if (ar_taken) begin
      r_expected_resp.push_back(listed(axil_araddr) ? RESP_OKAY : RESP_SLVERR);
      r_expected_known.push_back(axil_araddr != ADDR_STATUS);
      case (axil_araddr)
        ADDR_ID: r_expected_data.push_back(ID_VALUE);
        ADDR_SMP_CFG: r_expected_data.push_back({31'b0, smp_cfg_mode});
        ADDR_SCRATCH: r_expected_data.push_back(scratch);
        default: r_expected_data.push_back(32'h0);
      endcase
    end

    b_valid_before = axil_bvalid === 1'b1;
    b_ready_before = axil_bready;
    b_resp_before = axil_bresp;
    r_valid_before = axil_rvalid === 1'b1;
    r_ready_before = axil_rready;
    r_word_before = {axil_rresp, axil_rdata};
  endtask

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    cfg_edge(cfg_edge_count);
  end

  // drivers
  logic [63:0] op_queue [$];
  int op_delay_queue [$];
  int op_gap_pct = 0;
  logic [255:0] smp_queue [$];
  int smp_gap_pct = 0;
  int sym_ready_pct = 100;
  int axi_ready_pct = 100;

  always @(posedge core_clk) begin
    if (!op_valid || op_ready) begin
      if (op_queue.size() > 0 && op_delay_queue[0] > 0) begin
        op_delay_queue[0]--;
        op_valid <= 1'b0;
        op_data <= {$urandom, $urandom};
      end else if (op_queue.size() > 0 && !chance(op_gap_pct)) begin
        op_valid <= 1'b1;
        op_data <= op_queue.pop_front();
        void'(op_delay_queue.pop_front());
      end else begin
        op_valid <= 1'b0;
        op_data <= {$urandom, $urandom};
      end
    end
  end

  always @(posedge core_clk) begin
    if (!smp_tvalid || smp_tready) begin
      if (smp_queue.size() > 0 && !chance(smp_gap_pct)) begin
        smp_tvalid <= 1'b1;
        smp_tdata <= smp_queue.pop_front();
      end else begin
        smp_tvalid <= 1'b0;
        smp_tdata <= noise256();
      end
    end
  end

  always @(posedge core_clk)
    sym_tready <= chance(sym_ready_pct);

  always @(posedge cfg_clk) begin
    axil_bready <= chance(axi_ready_pct);
    axil_rready <= chance(axi_ready_pct);
  end

  task automatic push_op(input logic [63:0] word);
    op_queue.push_back(word);
    op_delay_queue.push_back(0);
  endtask

  task automatic push_op_after(input logic [63:0] word, input int delay);
    op_queue.push_back(word);
    op_delay_queue.push_back(delay);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ops_sent();
    while (op_queue.size() > 0 || op_valid)
      @(posedge core_clk);
  endtask

  task automatic wait_beats_written();
    while (smp_queue.size() > 0 || smp_tvalid || wq_bank.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic drain();
    wait_ops_sent();
    while (!pipeline_empty())
      @(posedge core_clk);
    core_cycles(2);
  endtask

  // AXI4-Lite master, driven from the clock so that handshakes are judged on the values before the edge
  logic [11:0] aw_queue [$];
  int aw_delay_queue [$];
  logic [35:0] w_queue [$];
  int w_delay_queue [$];
  logic [11:0] ar_queue [$];
  int ar_delay_queue [$];

  always @(posedge cfg_clk) begin
    if (!axil_awvalid || axil_awready) begin
      if (aw_queue.size() > 0 && aw_delay_queue[0] > 0) begin
        aw_delay_queue[0]--;
        axil_awvalid <= 1'b0;
        axil_awaddr <= 12'($urandom);
      end else if (aw_queue.size() > 0) begin
        axil_awvalid <= 1'b1;
        axil_awaddr <= aw_queue.pop_front();
        void'(aw_delay_queue.pop_front());
      end else begin
        axil_awvalid <= 1'b0;
        axil_awaddr <= 12'($urandom);
      end
    end
    if (!axil_wvalid || axil_wready) begin
      if (w_queue.size() > 0 && w_delay_queue[0] > 0) begin
        w_delay_queue[0]--;
        axil_wvalid <= 1'b0;
        axil_wdata <= $urandom;
      end else if (w_queue.size() > 0) begin
        axil_wvalid <= 1'b1;
        {axil_wstrb, axil_wdata} <= w_queue.pop_front();
        void'(w_delay_queue.pop_front());
      end else begin
        axil_wvalid <= 1'b0;
        axil_wdata <= $urandom;
      end
    end
    if (!axil_arvalid || axil_arready) begin
      if (ar_queue.size() > 0 && ar_delay_queue[0] > 0) begin
        ar_delay_queue[0]--;
        axil_arvalid <= 1'b0;
        axil_araddr <= 12'($urandom);
      end else if (ar_queue.size() > 0) begin
        axil_arvalid <= 1'b1;
        axil_araddr <= ar_queue.pop_front();
        void'(ar_delay_queue.pop_front());
      end else begin
        axil_arvalid <= 1'b0;
        axil_araddr <= 12'($urandom);
      end
    end
  end

  // configuration reset of four cycles, sampled first at the edge after the next write is taken
  bit reset_after_write = 1'b0;
  int write_reset_cycles = 0;

  always @(posedge cfg_clk) begin
    if (reset_after_write && axil_awvalid && axil_awready && axil_wvalid) begin
      cfg_rst_n <= 1'b0;
      reset_after_write = 1'b0;
      write_reset_cycles = 4;
    end else if (write_reset_cycles > 0) begin
      write_reset_cycles--;
      if (write_reset_cycles == 0)
        cfg_rst_n <= 1'b1;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay);
    int pending;
    pending = b_results.size();
    aw_queue.push_back(address);
    aw_delay_queue.push_back(aw_delay);
    w_queue.push_back({strobe, data});
    w_delay_queue.push_back(w_delay);
    while (b_results.size() == pending)
      @(posedge cfg_clk);
    void'(b_results.pop_front());
  endtask

  task automatic axi_read(input logic [11:0] address, input int ar_delay, output logic [31:0] data,
                          output logic [1:0] resp);
    logic [33:0] word;
    int pending;
    pending = r_results.size();
    ar_queue.push_back(address);
    ar_delay_queue.push_back(ar_delay);
    while (r_results.size() == pending)
      @(posedge cfg_clk);
    word = r_results.pop_front();
    data = word[31:0];
    resp = word[33:32];
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hF, $urandom_range(2), $urandom_range(2));
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, $urandom_range(2), data, resp);
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] word;
    word = '0;
    word[0] = filled[0];
    word[1] = filled[1];
    word[2] = released[0];
    word[3] = released[1];
    word[4] = writer_half[0];
    word[15:8] = 8'(writer_beat);
    word[19:16] = 4'(fifo_data.size());
    word[24] = illegal_op;
    word[31] = core_in_reset;
    return word;
  endfunction

  // STATUS is sampled from the core, so it is compared only while the core is quiet
  task automatic check_status(input string where);
    logic [31:0] word;
    logic [31:0] expected;
    core_cycles(4);
    expected = expected_status();
    cfg_read(ADDR_STATUS, word);
    if (word !== expected)
      fail($sformatf("%s: STATUS %h, expected %h", where, word, expected));
  endtask

  task automatic set_mode(input bit linear);
    cfg_write(ADDR_SMP_CFG, {31'b0, linear});
    core_cycles(4);
    mode = linear;
  endtask

  task automatic command(input bit restart, input bit clear_error);
    int blank;
    blank = core_edge_count + 64;
    smp_blank_until = blank;
    cfg_write(ADDR_CMD, {30'b0, clear_error, restart});
    core_cycles(4);
    if (clear_error)
      illegal_op = 1'b0;
    smp_blank_until = core_edge_count + 2;
  endtask

  // sample streams
  int plan_half = 0;
  int plan_beat = 0;

  task automatic plan_from_model();
    plan_half = writer_half;
    plan_beat = writer_beat;
  endtask

  function automatic logic [255:0] tagged_word(input int bank, input int row);
    logic [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = {3'(bank), 6'(row), 3'(k), 20'($urandom)};
    return word;
  endfunction

  task automatic stream_beats(input int count, input int kind);
    int bank;
    int row;
    for (int i = 0; i < count; i++) begin
      beat_address(mode, plan_half, plan_beat, bank, row);
      smp_queue.push_back(kind == DATA_TAGGED ? tagged_word(bank, row) : noise256());
      plan_beat++;
      if (plan_beat == 256) begin
        plan_beat = 0;
        plan_half = 1 - plan_half;
      end
    end
  endtask

  task automatic preload_both(input int kind);
    plan_from_model();
    stream_beats(512, kind);
    wait_beats_written();
  endtask

  task automatic load_random_maps(input int first, input int last);
    for (int m = first; m <= last; m++)
      for (int upper = 0; upper < 2; upper++)
        push_op(op_map_load(m, upper[0], $urandom, $urandom, $urandom, $urandom));
  endtask

  function automatic int random_map();
    return $urandom_range(15);
  endfunction

  // random traffic, with a release only for a half that is not released and has none on its way
  task automatic random_ops(input int count, input int queue_depth, input bit with_release, input bit with_maps);
    logic [63:0] word;
    int choice;
    int half;
    bit rel;
    bit dump;
    for (int i = 0; i < count && !stop_traffic; i++) begin
      while (op_queue.size() >= queue_depth)
        @(posedge core_clk);
      choice = $urandom_range(99);
      if (choice < 60) begin
        half = $urandom_range(1);
        rel = 1'b0;
        if (with_release && !released[half] && !release_pending[half] && chance(50)) begin
          rel = 1'b1;
          release_pending[half] = 1'b1;
        end
        dump = chance(30);
        word = op_despread(random_map(), $urandom_range(7), random_map(), half, chance(30), dump, chance(40),
                           $urandom_range(15), $urandom_range(7), chance(50), rel, 1'b0, 0, $urandom);
      end else if (choice < 78) begin
        word = op_gather(random_map(), $urandom_range(7), random_map(), chance(35), $urandom_range(15),
                         $urandom_range(7), 1'b0, 0);
      end else if (choice < 88 && with_maps) begin
        case ($urandom_range(2))
          0: word = op_map_load(random_map(), chance(50), $urandom, $urandom, $urandom, $urandom);
          1: word = op_map_add(random_map(), random_map(), random_map(), $urandom_range(255));
          default: word = op_map_addi(random_map(), random_map(), $urandom_range(511), $urandom_range(255));
        endcase
      end else begin
        word = op_nop(1'b1);
      end
      push_op(word);
    end
  endtask

  // drops the beats not yet offered and releases a half where the offered one waits
  task automatic flush_beats();
    smp_queue.delete();
    while (smp_tvalid || wq_bank.size() > 0) begin
      if (smp_tvalid && writer_beat == 0 && !released[writer_half] && !release_pending[writer_half]) begin
        release_pending[writer_half] = 1'b1;
        push_op(op_despread(0, 0, 1, writer_half, 1'b0, 1'b0, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0, 0, $urandom));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic report_stalls();
    $display("stall cycles: %0d for bank conflicts, %0d for a full FIFO, longest run %0d, held reads %0d",
             stat_conflict_stalls, stat_fifo_stalls, stat_longest_stall_run, stat_held_reads);
    $display("symbol words %0d, latency checks %0d, ops %0d, beats %0d", stat_words, stat_latency_checks,
             ops_accepted, beats_accepted);
  endtask

  function automatic string word_count(input int words);
    if (words == 1)
      return "1 word";
    return $sformatf("%0d words", words);
  endfunction

  task automatic report_latency();
    string line;
    line = {"latency without stalls: ", word_count(stat_unstalled_words)};
    if (stat_unstalled_words > 0)
      line = {line, $sformatf(", %0d to %0d cycles from issue to sym_tvalid", stat_unstalled_min, stat_unstalled_max)};
    $display("%s", line);

    line = "latency without stalls per engine, less the words of its own dump ahead:";
    for (int e = 0; e < 4; e++) begin
      line = {line, $sformatf(" engine %0d (%s", e, word_count(stat_engine_words[e]))};
      if (stat_engine_words[e] > 0)
        line = {line, $sformatf(", %0d to %0d cycles", stat_engine_min[e], stat_engine_max[e])};
      line = {line, ")"};
      if (e < 3)
        line = {line, ","};
    end
    $display("%s", line);
  endtask

  // runs
  task automatic test_workload();
    logic [63:0] word;
    int half;
    int tag;
    bit last_of_phase;
    real figure;

    plan_from_model();
    stream_beats(5 * 256, DATA_RANDOM);
    while (!filled[0])
      @(posedge core_clk);

    // four half-swaps at spreading factor 128 with five codes per half
    tag = 0;
    for (int phase = 0; phase < 4; phase++) begin
      half = phase % 2;
      for (int code = 0; code < 5; code++) begin
        for (int i = 0; i < 64; i++) begin
          last_of_phase = code == 4 && i == 63;
          word = op_despread(0, 0, 1, half, i == 0, i == 63, 1'b0, tag, $urandom_range(7), 1'b1,
                             last_of_phase && phase < 3, last_of_phase, 1 - half, $urandom);
          push_op(word);
        end
        tag = (tag + 1) % 8;
      end
    end

    // spreading factor 256 across both halves
    for (int symbol = 0; symbol < 3; symbol++) begin
      for (int i = 0; i < 128; i++) begin
        word = op_despread(0, 0, 1, i / 64, i == 0, i == 127, 1'b0, tag, $urandom_range(7), 1'b1, 1'b0, 1'b0, 0,
                           $urandom);
        push_op(word);
      end
      tag = (tag + 1) % 8;
    end

    measure = 1'b1;
    drain();
    measure = 1'b0;
    if (measure_ops != 5 * 4 * 64 + 3 * 128)
      fail($sformatf("bench: %0d despread ops accumulated", measure_ops));
    figure = 64.0 * measure_ops / (measure_last - measure_first + 1);
    $display("despread ops %0d accumulated from edge %0d to %0d", measure_ops, measure_first, measure_last);
    $display("FIGURE correlations_per_cycle %0.3f", figure);
    report_stalls();
  endtask

  logic [263:0] round_records [0:8191];

  task automatic test_round();
    logic [63:0] ops [$];
    int handle;
    int beats;
    int words;
    int kind;
    bit ended;

    handle = $fopen("tests/cases/round.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/round.hex");
      return;
    end
    $fclose(handle);
    foreach (round_records[i])
      round_records[i] = '0;
    $readmemh("tests/cases/round.hex", round_records);

    beats = 0;
    words = 0;
    ended = 1'b0;
    foreach (round_records[i]) begin
      kind = int'(round_records[i][263:260]);
      if (kind == 0)
        break;
      case (kind)
        1: begin
          smp_queue.push_back(round_records[i][255:0]);
          beats++;
        end
        2: ops.push_back(round_records[i][63:0]);
        3: begin
          expected_words.push_back(round_records[i]);
          words++;
        end
        15: begin
          ended = round_records[i][15:0] == 16'(beats) && round_records[i][31:16] == 16'(ops.size())
                  && round_records[i][47:32] == 16'(words);
          break;
        end
        default: fail($sformatf("tests/cases/round.hex: record %0d has kind %0d", i, kind));
      endcase
    end
    if (!ended || words == 0 || beats != 256) begin
      fail("tests/cases/round.hex has no end record that matches its contents");
      return;
    end

    // the vectors despread half 0, so the ops start once it is filled
    while (!filled[0])
      @(posedge core_clk);
    foreach (ops[i])
      push_op(ops[i]);
    expect_from_file = 1'b1;
    sym_ready_pct = 85;
    drain();
    expect_from_file = 1'b0;
    if (expected_words.size() != 0 || file_words_matched != words)
      fail($sformatf("%0d of %0d words from the Python vectors were produced", file_words_matched, words));
    $display("%0d symbol words matched the Python model", file_words_matched);
    report_stalls();
  endtask

  task automatic test_maps();
    logic [63:0] word;
    int choice;
    set_mode(1'b1);
    preload_both(DATA_TAGGED);

    // corners first: wrap of offsets, of post-increment and of the immediate
    push_op(op_map_load(3, 1'b0, 505, 0, 0, 0));
    push_op(op_map_load(4, 1'b0, 0, 511, 256, 7));
    push_op(op_map_load(4, 1'b1, 504, 1, 9, 383));
    push_op(op_gather(3, 0, 4, 1'b0, 1, 0, 1'b0, 0));
    for (int i = 0; i < 3; i++)
      push_op(op_despread(3, 0, 4, i % 2, 1'b1, 1'b1, 1'b0, 2, 0, 1'b1, 1'b0, 1'b0, 0, $urandom));
    push_op(op_gather(3, 0, 4, 1'b0, 3, 0, 1'b0, 0));
    push_op(op_map_addi(5, 4, 511, 255));
    push_op(op_gather(3, 0, 5, 1'b0, 4, 0, 1'b0, 0));
    push_op(op_map_add(4, 4, 4, 'h5A));
    push_op(op_gather(3, 0, 4, 1'b0, 5, 0, 1'b0, 0));
    push_op(op_map_add(6, 4, 5, 'hA5));
    push_op(op_gather(3, 0, 6, 1'b0, 6, 0, 1'b0, 0));
    push_op(op_map_addi(3, 3, 8, 1));
    push_op(op_gather(3, 0, 4, 1'b0, 7, 0, 1'b0, 0));
    // a dump to the banks reads its destination before the post-increment of the same pointer
    push_op(op_despread(3, 0, 4, 0, 1'b1, 1'b1, 1'b1, 3, 2, 1'b1, 1'b0, 1'b0, 0, $urandom));
    for (int i = 0; i < 5; i++)
      push_op(op_nop(1'b1));
    push_op(op_map_addi(7, 3, 504, 1));
    push_op(op_gather(7, 0, 4, 1'b0, 0, 0, 1'b0, 0));

    for (int m = 0; m < 16; m++)
      for (int upper = 0; upper < 2; upper++)
        push_op(op_map_load(m, upper[0], $urandom, $urandom, $urandom, $urandom));
    for (int i = 0; i < 700; i++) begin
      choice = $urandom_range(99);
      if (choice < 14)
        word = op_map_load(random_map(), chance(50), $urandom, $urandom, $urandom, 511 - $urandom_range(7));
      else if (choice < 26)
        word = op_map_add(random_map(), random_map(), random_map(), $urandom_range(255));
      else if (choice < 38)
        word = op_map_addi(random_map(), random_map(), chance(30) ? 511 - $urandom_range(3) : $urandom_range(511),
                           $urandom_range(255));
      else if (choice < 75)
        word = op_gather(random_map(), $urandom_range(7), random_map(), 1'b0, $urandom_range(7), 0, 1'b0, 0);
      else if (choice < 82)
        word = op_gather(random_map(), $urandom_range(7), random_map(), 1'b1, random_map(), $urandom_range(7), 1'b0, 0);
      else
        word = op_despread(random_map(), $urandom_range(7), random_map(), $urandom_range(1), chance(50), chance(40),
                           chance(40), $urandom_range(15), $urandom_range(7), chance(70), 1'b0, 1'b0, 0, $urandom);
      push_op(word);
    end
    op_gap_pct = 10;
    drain();
    report_stalls();
  endtask

  task automatic test_gather();
    int probe;
    int row;
    int bank;
    int half;
    int filler;
    preload_both(DATA_TAGGED);
    load_random_maps(0, 13);
    // map 15 stays zero and serves as the offset map of the probes
    for (int round = 0; round < 48; round++) begin
      op_gap_pct = (round % 4) * 15;
      sym_ready_pct = round % 3 == 0 ? 100 : 50;
      row = $urandom_range(63);
      probe = (row << 3) | $urandom_range(7);
      filler = $urandom_range(2);
      if (round % 2 == 0) begin
        // gather to a bank, read back 4, 5 and 6 ops later
        bank = $urandom_range(7);
        push_op(op_map_load(14, 1'b0, probe, 0, 0, 0));
        push_op(op_gather($urandom_range(13), 0, $urandom_range(13), 1'b1, 14, bank, 1'b0, 0));
        push_op(filler == 0 ? op_nop(1'b1) : op_gather($urandom_range(13), 0, 15, 1'b0, 1, 0, 1'b0, 0));
        push_op(op_nop(1'b0));
        push_op(filler == 1 ? op_map_addi(13, 12, $urandom_range(511), 255) : op_nop(1'b1));
        push_op(op_gather(14, 0, 15, 1'b0, 4, 0, 1'b0, 0));
        push_op_after(op_gather(14, 0, 15, 1'b0, 5, 0, 1'b0, 0), $urandom_range(3));
        push_op(op_gather(14, 0, 15, 1'b0, 6, 0, 1'b0, 0));
      end else begin
        // despread dump to the other half, read back 4 and 5 ops later by a despread and a gather
        half = $urandom_range(1);
        push_op(op_map_load(14, 1'b0, probe, 0, 0, 0));
        push_op(op_despread($urandom_range(13), 0, 15, half, 1'b1, 1'b1, 1'b1, 14, $urandom_range(4),
                            1'b0, 1'b0, 1'b0, 0, $urandom));
        push_op(op_nop(1'b1));
        push_op(op_nop(1'b1));
        push_op(filler == 2 ? op_map_addi(13, 12, $urandom_range(511), 255) : op_nop(1'b0));
        push_op(op_despread(14, 0, 15, 1 - half, 1'b1, 1'b1, 1'b0, 3, 0, 1'b0, 1'b0, 1'b0, 0, 32'h0));
        push_op(op_despread(14, 0, 15, 1 - half, 1'b1, 1'b1, 1'b0, 4, 0, 1'b0, 1'b0, 1'b0, 0, 32'h0));
        push_op(op_gather(14, 0, 15, 1'b0, 5, 0, 1'b0, 0));
      end
      wait_ops_sent();
    end
    op_gap_pct = 0;
    sym_ready_pct = 100;
    random_ops(300, 4, 1'b0, 1'b1);
    drain();
    report_stalls();
  endtask

  task automatic test_fifo();
    int ops_per_symbol;
    preload_both(DATA_RANDOM);
    for (int phase = 0; phase < 6; phase++) begin
      ops_per_symbol = 1 << (phase % 3);
      sym_ready_pct = phase < 3 ? 50 : 20 + 30 * (phase % 3);
      for (int i = 0; i < 96; i++) begin
        push_op(op_despread(0, 0, 1, $urandom_range(1), i % ops_per_symbol == 0,
                            i % ops_per_symbol == ops_per_symbol - 1, 1'b0, $urandom_range(7), $urandom_range(7),
                            1'b1, 1'b0, 1'b0, 0, $urandom));
        if (chance(8))
          push_op(op_gather(0, 0, 1, 1'b0, $urandom_range(7), 0, 1'b0, 0));
      end
      wait_ops_sent();
    end

    // long back-pressure with the FIFO full, then bursts
    sym_ready_pct = 0;
    for (int i = 0; i < 40; i++)
      push_op(op_despread(0, 0, 1, 0, 1'b1, 1'b1, 1'b0, i % 8, 1, 1'b1, 1'b0, 1'b0, 0, $urandom));
    core_cycles(120);
    check_status("FIFO full");
    for (int i = 0; i < 8; i++) begin
      sym_ready_pct = 100;
      core_cycles($urandom_range(6));
      sym_ready_pct = 0;
      core_cycles($urandom_range(20));
    end
    sym_ready_pct = 100;
    drain();
    check_status("FIFO drained");
    report_stalls();
  endtask

  task automatic test_stalls();
    set_mode(1'b0);
    preload_both(DATA_RANDOM);
    load_random_maps(0, 15);
    smp_gap_pct = 10;
    plan_from_model();
    stream_beats(2600, DATA_RANDOM);
    for (int phase = 0; phase < 8; phase++) begin
      op_gap_pct = phase % 2 == 0 ? 0 : 25;
      sym_ready_pct = phase % 4 == 3 ? 15 : 75;
      random_ops(250, 2, 1'b1, 1'b1);
    end
    sym_ready_pct = 100;
    drain();
    flush_beats();
    drain();
    if (stat_conflict_stalls < 100 || stat_fifo_stalls < 100)
      fail($sformatf("bench: only %0d conflict and %0d FIFO stall cycles", stat_conflict_stalls, stat_fifo_stalls));
    report_stalls();
  endtask

  task automatic test_halves();
    int first;
    int held_before;

    // filled and released bits through a fill with sample gaps
    smp_gap_pct = 50;
    plan_from_model();
    stream_beats(100, DATA_RANDOM);
    wait_beats_written();
    check_status("100 beats in half 0");
    stream_beats(412, DATA_RANDOM);
    wait_beats_written();
    check_status("both halves filled");

    // ops that carry bit 35 without being DESPREAD or GATHER never wait
    smp_gap_pct = 0;
    command(1'b1, 1'b0);
    check_status("after RESTART");
    push_op(op_nop(1'b1) | 64'h0000_000C_0000_0000);
    push_op(op_map_load(9, 1'b0, 0, 0, 0, 511));
    push_op(op_nop(1'b0) | 64'hF000_000C_0000_0000);
    push_op(op_despread(0, 0, 1, 1, 1'b1, 1'b1, 1'b0, 1, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    wait_ops_sent();

    // wait_next on half 0, which fills slowly, and the ops after it keep the 7-cycle latency
    push_op(op_despread(0, 0, 1, 1, 1'b1, 1'b1, 1'b0, 2, 1, 1'b0, 1'b0, 1'b1, 0, $urandom));
    push_op(op_despread(0, 0, 1, 0, 1'b1, 1'b1, 1'b0, 3, 2, 1'b0, 1'b0, 1'b0, 0, $urandom));
    push_op(op_despread(0, 0, 1, 0, 1'b1, 1'b1, 1'b0, 4, 3, 1'b0, 1'b0, 1'b0, 0, $urandom));
    push_op(op_despread(0, 0, 1, 0, 1'b0, 1'b1, 1'b0, 5, 4, 1'b0, 1'b0, 1'b1, 0, $urandom));
    push_op(op_despread(0, 0, 1, 0, 1'b0, 1'b1, 1'b0, 6, 4, 1'b0, 1'b0, 1'b0, 0, $urandom));
    core_cycles(30);
    smp_gap_pct = 40;
    plan_from_model();
    stream_beats(256, DATA_RANDOM);
    wait_ops_sent();

    // GATHER with wait_next on half 1, with an op offered at once
    push_op(op_gather(0, 0, 1, 1'b0, 7, 0, 1'b1, 1));
    push_op(op_gather(0, 0, 1, 1'b0, 0, 0, 1'b0, 0));
    core_cycles(20);
    smp_gap_pct = 0;
    stream_beats(256, DATA_RANDOM);
    wait_ops_sent();
    drain();
    wait_beats_written();
    check_status("both halves filled again");

    // beat 0 of half 0 waits for a release, and the releasing op reads row 0 of bank 0 after a pointer wrap
    // while a full FIFO holds it at its read
    push_op(op_map_load(2, 1'b0, 504, 0, 0, 0));
    drain();
    stream_beats(1, DATA_RANDOM);
    core_cycles(10);
    sym_ready_pct = 0;
    core_cycles(2);
    held_before = held_release_reads;
    push_op(op_despread(0, 0, 1, 1, 1'b1, 1'b1, 1'b0, 1, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    push_op(op_despread(0, 0, 1, 1, 1'b1, 1'b1, 1'b0, 2, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    push_op(op_despread(0, 0, 1, 1, 1'b1, 1'b1, 1'b0, 3, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    push_op(op_nop(1'b1));
    push_op(op_nop(1'b1));
    push_op(op_nop(1'b1));
    push_op(op_despread(2, 0, 1, 0, 1'b1, 1'b0, 1'b0, 0, 0, 1'b1, 1'b0, 1'b0, 0, $urandom));
    push_op(op_despread(2, 0, 1, 0, 1'b1, 1'b1, 1'b0, 4, 1, 1'b0, 1'b1, 1'b0, 0, $urandom));
    core_cycles(60);
    check_status("release held by a full FIFO");
    sym_ready_pct = 100;
    drain();
    if (held_release_reads == held_before)
      fail("bench: the releasing op was not held at its read");
    first = core_edge_count;
    while (writer_beat == 0 && core_edge_count < first + 20)
      @(posedge core_clk);
    if (writer_beat == 0)
      fail("beat 0 of half 0 was not taken after the release");

    // refill half 0 under symbol back-pressure and despread it once it is filled
    smp_gap_pct = 20;
    stream_beats(255, DATA_RANDOM);
    push_op(op_despread(0, 0, 1, 1, 1'b1, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 0, $urandom));
    sym_ready_pct = 30;
    for (int i = 0; i < 64; i++)
      push_op(op_despread(0, 0, 1, 0, i == 0, i % 4 == 3, 1'b0, i % 8, 2, 1'b1, i == 63, 1'b0, 0, $urandom));
    drain();
    wait_beats_written();
    sym_ready_pct = 100;
    check_status("half 0 released again");
    report_stalls();
  endtask

  task automatic test_ready();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] value;
    logic [11:0] unmapped [8];

    axi_ready_pct = 35;
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h040, 12'h104, 12'h40C, 12'h800, 12'hFFC};

    // register map
    cfg_read(ADDR_ID, data);
    cfg_read(ADDR_SCRATCH, data);
    cfg_read(ADDR_SMP_CFG, data);
    cfg_read(ADDR_CMD, data);
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      axi_write(ADDR_SCRATCH, value, 4'($urandom), $urandom_range(4), $urandom_range(4));
      cfg_read(ADDR_SCRATCH, data);
    end
    axi_write(ADDR_SCRATCH, 32'hFFFF_FFFF, 4'h0, 3, 0);
    cfg_read(ADDR_SCRATCH, data);
    axi_write(ADDR_ID, 32'h1234_5678, 4'hF, 0, 3);
    cfg_read(ADDR_ID, data);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 0);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom, 4'hF, $urandom_range(2), $urandom_range(2));
      axi_read(unmapped[i], $urandom_range(2), data, resp);
    end
    axi_write(ADDR_SMP_CFG, 32'hFFFF_FFFF, 4'hF, 1, 0);
    axi_read(ADDR_SMP_CFG, 0, data, resp);
    if (data[0] !== 1'b1)
      fail("SMP_CFG.MODE did not take 1");
    core_cycles(4);
    mode = 1'b1;
    fork
      axi_write(ADDR_SCRATCH, 32'hA5A5_0001, 4'hF, 2, 0);
      axi_read(ADDR_ID, 1, data, resp);
    join
    cfg_read(ADDR_SCRATCH, data);

    // traffic with random ready on every output channel
    sym_ready_pct = 40;
    smp_gap_pct = 30;
    preload_both(DATA_RANDOM);
    check_status("preloaded");
    load_random_maps(0, 15);
    fork
      begin
        random_ops(500, 3, 1'b1, 1'b1);
        drain();
      end
      begin
        plan_from_model();
        stream_beats(700, DATA_RANDOM);
      end
      begin
        for (int i = 0; i < 40; i++) begin
          axi_write(ADDR_SCRATCH, $urandom, 4'hF, $urandom_range(3), $urandom_range(3));
          axi_read(i % 2 == 1 ? ADDR_SCRATCH : ADDR_ID, $urandom_range(3), data, resp);
        end
      end
    join
    flush_beats();
    sym_ready_pct = 100;
    drain();

    // FIFO occupancy with the output register full and four more words behind it
    sym_ready_pct = 0;
    push_op(op_despread(0, 0, 1, 0, 1'b1, 1'b1, 1'b0, 1, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    push_op(op_gather(0, 0, 1, 1'b0, 2, 0, 1'b0, 0));
    wait_ops_sent();
    core_cycles(20);
    check_status("words held by back-pressure");
    sym_ready_pct = 100;
    drain();
    axi_ready_pct = 100;
    report_stalls();
  endtask

  // the writer is restarted and these ops never release, so no release can meet beat 0 of its half
  task automatic core_traffic(input int ops);
    traffic_done = 1'b0;
    random_ops(ops, 3, 1'b0, 1'b1);
    traffic_done = 1'b1;
  endtask

  task automatic stop_core_traffic();
    stop_traffic = 1'b1;
    while (!traffic_done)
      @(posedge core_clk);
    stop_traffic = 1'b0;
    op_queue.delete();
    op_delay_queue.delete();
  endtask

  task automatic core_reset_pulse(input int cycles, input bit read_status);
    logic [31:0] data;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    fork
      begin
        repeat (cycles) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        if (read_status) begin
          core_cycles(3);
          cfg_read(ADDR_STATUS, data);
          if (data[31] !== 1'b1)
            fail($sformatf("STATUS %h does not show the core in reset", data));
          cfg_read(ADDR_SCRATCH, data);
        end
      end
    join
  endtask

  // ops around a reset never clear, so the first despread after it shows the accumulators as the reset left them
  task automatic edge_ops(input int count);
    for (int i = 0; i < count; i++)
      push_op(i % 3 == 2 ? op_gather(random_map(), $urandom_range(7), random_map(), 1'b0, i % 8, 0, 1'b0, 0)
                         : op_despread(random_map(), $urandom_range(7), random_map(), i % 2, 1'b0, 1'b1, 1'b0, i % 8,
                                       $urandom_range(7), 1'b1, 1'b0, 1'b0, 0, $urandom));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    cfg_write(ADDR_SCRATCH, $urandom);
    set_mode(1'b1);
    command(1'b0, 1'b1);
    preload_both(DATA_RANDOM);
    command(1'b1, 1'b0);
    load_random_maps(0, 15);

    sym_ready_pct = 60;
    plan_from_model();
    stream_beats(3000, DATA_RANDOM);
    fork
      core_traffic(4000);
    join_none

    // reset of minimum width while a full FIFO holds the pipeline, so the op port is full of ops
    // that would each leave a symbol word if they outlived the reset
    core_cycles(300);
    stop_core_traffic();
    sym_ready_pct = 0;
    edge_ops(16);
    core_cycles(40);
    core_reset_pulse(4, 1'b0);
    sym_ready_pct = 60;
    wait_ops_sent();
    fork
      core_traffic(4000);
    join_none

    // a longer one in free traffic, with an op and a beat offered at the reset edge and STATUS read
    // while the core is in reset
    core_cycles(250);
    stop_core_traffic();
    sym_ready_pct = 100;
    core_cycles(20);
    edge_ops(8);
    while (!(op_valid && smp_tvalid))
      @(posedge core_clk);
    core_reset_pulse(16, 1'b1);
    sym_ready_pct = 60;
    wait_ops_sent();
    fork
      core_traffic(4000);
    join_none
    core_cycles(200);
    stop_core_traffic();
    sym_ready_pct = 100;
    drain();
    flush_beats();
    drain();

    if (reset_edge_ops == 0 || reset_edge_beats == 0 || reset_port_ops < 2)
      fail($sformatf("bench: %0d ops and %0d beats taken at the reset edges, %0d ops in the op port", reset_edge_ops,
                     reset_edge_beats, reset_port_ops));
    $display("at the reset edges: %0d ops and %0d beats taken, %0d ops in the op port", reset_edge_ops,
             reset_edge_beats, reset_port_ops);
    cfg_read(ADDR_SCRATCH, data);
    cfg_read(ADDR_SMP_CFG, data);
    check_status("after core resets");
    push_op(op_nop(1'b0) | 64'h7000_0000_0000_0000);
    drain();
    check_status("reserved op");
    command(1'b0, 1'b1);
    check_status("CLEAR_ERR");
    report_stalls();
  endtask

  task automatic cfg_reset_pulse(input int cycles, input bit offer_read);
    logic [31:0] data;
    logic [1:0] resp;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    fork
      begin
        repeat (cycles) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
      begin
        if (offer_read) begin
          @(posedge cfg_clk);
          axi_read(ADDR_SCRATCH, 1, data, resp);
        end
      end
    join
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    preload_both(DATA_RANDOM);
    command(1'b1, 1'b0);
    command(1'b0, 1'b1);
    cfg_write(ADDR_SCRATCH, $urandom);
    push_op(op_nop(1'b0) | 64'hE000_0000_0000_0000);
    load_random_maps(0, 15);
    drain();

    // the core runs on through both configuration resets
    sym_ready_pct = 70;
    smp_gap_pct = 20;
    plan_from_model();
    stream_beats(300, DATA_RANDOM);
    fork
      core_traffic(4000);
    join_none

    core_cycles(200);
    cfg_reset_pulse(4, 1'b1);
    cfg_read(ADDR_SMP_CFG, data);
    cfg_read(ADDR_SCRATCH, data);
    core_cycles(200);

    // an access in the first cycle after the reset ends
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    axi_write(ADDR_SCRATCH, 32'h0BAD_CAFE, 4'hF, 0, 0);
    cfg_read(ADDR_SCRATCH, data);
    core_cycles(100);

    stop_core_traffic();
    sym_ready_pct = 100;
    drain();
    wait_beats_written();
    check_status("after configuration resets");
    command(1'b0, 1'b1);
    check_status("CLEAR_ERR after configuration resets");
    command(1'b1, 1'b0);
    check_status("RESTART after configuration resets");
    plan_from_model();
    stream_beats(10, DATA_RANDOM);
    wait_beats_written();
    check_status("beats after RESTART");

    // CLEAR_ERR in flight at a configuration reset
    // the write is taken one cfg_clk cycle before the reset edge, and the core must drop the command and keep ILLEGAL_OP
    push_op(op_nop(1'b0) | 64'hB000_0000_0000_0000);
    drain();
    check_status("reserved op before a configuration reset");
    reset_after_write = 1'b1;
    aw_queue.push_back(ADDR_CMD);
    aw_delay_queue.push_back(0);
    w_queue.push_back({4'hF, 32'h2});
    w_delay_queue.push_back(0);
    while (reset_after_write || write_reset_cycles > 0)
      @(posedge cfg_clk);
    check_status("CLEAR_ERR written one cfg_clk cycle before a configuration reset was not dropped");
    command(1'b0, 1'b1);
    check_status("CLEAR_ERR after the dropped one");
    report_stalls();
  endtask

  // symbol words as taken at the port
  bit keep_words = 1'b0;
  logic [255:0] kept_words [$];

  always @(posedge core_clk)
    if (keep_words && sym_tvalid === 1'b1 && sym_tready)
      kept_words.push_back(sym_tdata);

  // a RESTART taken before the reset would discard the beat that is taken with the write and written at the
  // reset edge, while everything else it does is also done by the reset, so that beat shows the outcome
  task automatic test_reset_core_command();
    logic [255:0] beat;
    int bank;
    int row;
    int element;
    int first;
    int write_edge;
    string dropped;

    dropped = "RESTART written two core_clk cycles before a core reset was not dropped";
    preload_both(DATA_RANDOM);
    command(1'b1, 1'b0);
    plan_from_model();
    stream_beats(64, DATA_TAGGED);
    first = beats_accepted;
    while (beats_accepted < first + 16)
      @(negedge core_clk);

    // RESTART write and a beat taken at edge W, core reset first sampled at W+2
    fork
      axi_write(ADDR_CMD, 32'h1, 4'hF, 0, 0);
    join_none
    do
      @(negedge core_clk);
    while (!(cfg_clk == 1'b0 && axil_awvalid && axil_awready && axil_wvalid && axil_wready));
    if (!(smp_tvalid && smp_tready))
      fail("bench: no beat is taken at the edge of the RESTART write");
    beat_address(mode, writer_half, writer_beat, bank, row);
    beat = smp_tdata;
    @(negedge core_clk);
    write_edge = core_edge_count;
    if (axil_bvalid !== 1'b1)
      fail($sformatf("bench: the RESTART write was not taken at edge %0d", write_edge));
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    smp_queue.delete();
    repeat (4)
      @(negedge core_clk);
    core_rst_n <= 1'b1;
    core_cycles(4);
    if (core_zero_from != write_edge + 2)
      fail($sformatf("bench: RESTART written at edge %0d, core reset first sampled at %0d", write_edge,
                     core_zero_from));

    // a RESTART that acted after the reset would move the writer back to beat 0
    plan_from_model();
    stream_beats(8, DATA_TAGGED);
    wait_beats_written();
    check_status("beats after a core reset with a RESTART in flight");

    // the beat is read back by a gather, which the bench model also compares in full
    element = $urandom_range(7);
    push_op(op_map_load(1, 1'b0, 8 * row + element, 0, 0, 0));
    push_op(op_gather(1, 0, 0, 1'b0, 5, 0, 1'b0, 0));
    keep_words = 1'b1;
    drain();
    keep_words = 1'b0;
    if (kept_words.size() != 1)
      fail($sformatf("bench: %0d symbol words for one gather", kept_words.size()));
    else if (kept_words[0][32*bank +: 32] !== beat[32*element +: 32])
      fail($sformatf("%s: bank %0d row %0d element %0d is %h, the beat taken with the write has %h", dropped,
                     bank, row, element, kept_words[0][32*bank +: 32], beat[32*element +: 32]));
    $display("RESTART written at edge %0d, core reset from edge %0d, beat read back from bank %0d row %0d",
             write_edge, core_zero_from, bank, row);
    report_stalls();
  endtask

  // waits on released fills
  logic [255:0] refill_beats [4][$];

  // engine word of one pass over rows 0 to 63 of a fill in MODE 0, cleared at row 0
  // the fills are queues because Verilator unrolls loops of fixed length, which made this function too large to build
  function automatic logic [255:0] pass_word(input int fill, input int engine, input logic [31:0] code,
                                             input logic [2:0] shift);
    logic [255:0] word;
    int total_i [8];
    int total_q [8];
    int sum_i;
    int sum_q;
    total_i = '{default: 0};
    total_q = '{default: 0};
    foreach (refill_beats[fill][k]) begin
      if (k % 4 == engine) begin
        for (int l = 0; l < 8; l++) begin
          lane_sum(refill_beats[fill][k], code, l, sum_i, sum_q);
          total_i[l] = wrap20(total_i[l] + sum_i);
          total_q[l] = wrap20(total_q[l] + sum_q);
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      word[32*l +: 16] = round_result(total_i[l], shift);
      word[32*l+16 +: 16] = round_result(total_q[l], shift);
    end
    return word;
  endfunction

  task automatic check_accept(input string what, input int id, input int expected);
    if (ops_accepted <= id)
      fail($sformatf("%s: op %0d was not taken, expected at edge %0d", what, id, expected));
    else if (accept_edges[id] != expected)
      fail($sformatf("%s: op %0d taken at edge %0d, expected at edge %0d", what, id, accept_edges[id], expected));
  endtask

  task automatic check_not_taken(input string what, input int id);
    if (ops_accepted > id)
      fail($sformatf("%s: op %0d taken at edge %0d before the next fill of its half", what, id, accept_edges[id]));
  endtask

  // four periods of ping-pong, with the source paused for 2000 cycles after the second fill
  task automatic test_wait_refill();
    logic [31:0] codes [4];
    logic [2:0] shifts [4];
    logic [255:0] expected;
    string fill_names;
    int first;
    int fills_before;
    int period;
    int row;
    int last_of_period_one;

    set_mode(1'b0);
    fill_names = "ABCD";
    for (int f = 0; f < 4; f++) begin
      refill_beats[f].delete();
      for (int k = 0; k < 256; k++)
        refill_beats[f].push_back(noise256());
    end
    for (int p = 0; p < 4; p++) begin
      codes[p] = $urandom;
      shifts[p] = 3'(p);
    end
    kept_words.delete();
    keep_words = 1'b1;
    fills_before = fill_edges.size();

    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 256; k++)
        smp_queue.push_back(refill_beats[f][k]);

    // the first wait is offered once row 0 of half 0 is written, which it reads
    while (!mem_written[6][0])
      @(posedge core_clk);
    first = ops_accepted;
    push_op(op_despread(13, 0, 14, 0, 1'b0, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 0, $urandom));
    for (int n = 0; n < 256; n++) begin
      period = n / 64;
      row = n % 64;
      push_op(op_despread(13, 0, 14, period % 2, row == 0, row == 63, 1'b0, period, int'(shifts[period]), 1'b1,
                          row == 63, row == 63, 1 - period % 2, codes[period]));
    end
    last_of_period_one = first + 128;

    while (smp_queue.size() > 0 || smp_tvalid)
      @(posedge core_clk);
    core_cycles(2000);
    for (int f = 2; f < 4; f++)
      for (int k = 0; k < 256; k++)
        smp_queue.push_back(refill_beats[f][k]);
    wait_ops_sent();
    drain();
    wait_beats_written();
    keep_words = 1'b0;

    if (fill_edges.size() != fills_before + 4) begin
      fail($sformatf("bench: %0d fills completed, expected 4", fill_edges.size() - fills_before));
    end else begin
      if (ops_accepted > last_of_period_one && accept_edges[last_of_period_one] >= fill_edges[fills_before + 2])
        fail("bench: period 1 ended after fill C");
      for (int p = 0; p < 4; p++)
        check_accept($sformatf("period %0d, two edges after fill %s", p, fill_names.substr(p, p)), first + 1 + 64 * p,
                     fill_edges[fills_before + p] + 2);
    end

    // period p reads fill A, B, C or D
    if (kept_words.size() != 16) begin
      fail($sformatf("%0d symbol words from four periods, expected 16", kept_words.size()));
    end else begin
      foreach (kept_words[n]) begin
        expected = pass_word(n / 4, n % 4, codes[n / 4], shifts[n / 4]);
        if (kept_words[n] !== expected)
          fail($sformatf("period %0d engine %0d word %h is not the despread of fill %s (%h)", n / 4, n % 4,
                         kept_words[n], fill_names.substr(n / 4, n / 4), expected));
      end
    end

    // the last op waits for half 0, released by period 2 and still filled in STATUS
    core_cycles(20);
    if (!waiting || op_ready !== 1'b0)
      fail("the op port opened for half 0 without a fill after its release");
    check_status("released halves stay filled");
    report_stalls();
  endtask

  // back to back, at the filled edge, own release, and with beat 0 of the waited half
  task automatic test_wait_release();
    int first;
    int last_beat_count;
    int beat_zero_count;
    string what;

    set_mode(1'b0);
    preload_both(DATA_RANDOM);

    // P1 waits for half 0 before P0's release read of it
    what = "back to back";
    first = ops_accepted;
    push_op(op_despread(13, 0, 14, 0, 1'b1, 1'b1, 1'b0, 1, 0, 1'b0, 1'b1, 1'b1, 1, $urandom));
    push_op(op_despread(13, 0, 14, 1, 1'b1, 1'b1, 1'b0, 2, 0, 1'b0, 1'b1, 1'b1, 0, $urandom));
    push_op(op_despread(13, 0, 14, 0, 1'b1, 1'b1, 1'b0, 3, 1, 1'b0, 1'b0, 1'b0, 0, $urandom));
    core_cycles(40);
    check_accept($sformatf("%s, P1", what), first + 1, accept_edges[first] + 1);
    check_not_taken($sformatf("%s, P2", what), first + 2);
    plan_from_model();
    stream_beats(256, DATA_RANDOM);
    wait_ops_sent();
    wait_beats_written();
    check_accept($sformatf("%s, P2", what), first + 2, fill_edges[$] + 2);
    drain();

    // a wait taken at the edge that sets the filled bit closes the port for one cycle
    what = "wait at the filled edge";
    last_beat_count = beats_accepted + 256;
    stream_beats(256, DATA_RANDOM);
    while (beats_accepted < last_beat_count)
      @(negedge core_clk);
    first = ops_accepted;
    push_op(op_despread(13, 0, 14, 1, 1'b1, 1'b1, 1'b0, 4, 2, 1'b0, 1'b0, 1'b1, 1, $urandom));
    push_op(op_despread(13, 0, 14, 1, 1'b1, 1'b1, 1'b0, 5, 3, 1'b0, 1'b0, 1'b0, 0, $urandom));
    wait_ops_sent();
    if (accept_edges[first] != fill_edges[$])
      fail($sformatf("bench: %s, wait taken at edge %0d, half 1 filled at %0d", what, accept_edges[first],
                     fill_edges[$]));
    check_accept(what, first + 1, fill_edges[$] + 2);
    drain();

    // the waiting op releases the half that it waits for
    what = "own release";
    first = ops_accepted;
    push_op(op_despread(13, 0, 14, 0, 1'b1, 1'b1, 1'b0, 6, 1, 1'b0, 1'b1, 1'b1, 0, $urandom));
    push_op(op_despread(13, 0, 14, 0, 1'b1, 1'b1, 1'b0, 7, 2, 1'b0, 1'b0, 1'b0, 0, $urandom));
    core_cycles(40);
    check_not_taken(what, first + 1);
    plan_from_model();
    stream_beats(256, DATA_RANDOM);
    wait_ops_sent();
    wait_beats_written();
    check_accept(what, first + 1, fill_edges[$] + 2);
    drain();

    // wait for half 1 taken at the edge that takes its beat 0
    what = "wait with beat 0";
    push_op(op_despread(13, 0, 14, 1, 1'b1, 1'b1, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0, 0, $urandom));
    drain();
    @(negedge core_clk);
    first = ops_accepted;
    beat_zero_count = beat_zero_edges.size();
    push_op(op_despread(13, 0, 14, 0, 1'b1, 1'b1, 1'b0, 1, 3, 1'b0, 1'b0, 1'b1, 1, $urandom));
    push_op(op_despread(13, 0, 14, 1, 1'b1, 1'b1, 1'b0, 2, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    plan_from_model();
    stream_beats(256, DATA_RANDOM);
    wait_ops_sent();
    wait_beats_written();
    if (beat_zero_edges.size() != beat_zero_count + 1 || accept_edges[first] != beat_zero_edges[$])
      fail($sformatf("bench: %s, wait taken at edge %0d, beat 0 at edge %0d", what, accept_edges[first],
                     beat_zero_edges[$]));
    check_accept(what, first + 1, fill_edges[$] + 2);
    drain();
    check_status("after the waits");
    report_stalls();
  endtask

  // releases taken before a RESTART
  logic [31:0] pass_codes [10];
  logic [2:0] pass_shifts [10];

  // fills C, D and E of one round, in refill_beats 0 to 2
  task automatic new_fills();
    for (int f = 0; f < 3; f++) begin
      refill_beats[f].delete();
      for (int k = 0; k < 256; k++)
        refill_beats[f].push_back(noise256());
    end
    for (int p = 0; p < 10; p++) begin
      pass_codes[p] = $urandom;
      pass_shifts[p] = 3'(p % 5);
    end
  endtask

  task automatic send_fill(input int fill, input int first, input int count);
    for (int k = first; k < first + count; k++)
      smp_queue.push_back(refill_beats[fill][k]);
  endtask

  // CMD write with RESTART taken at edge W, and a release of half 0 offered so that it is taken at W+release_at
  task automatic write_restart(input int release_at, output int write_edge);
    fork
      axi_write(ADDR_CMD, 32'h1, 4'hF, 0, 0);
      begin
        do
          @(negedge core_clk);
        while (!(cfg_clk == 1'b0 && axil_awvalid && axil_awready && axil_wvalid && axil_wready));
        @(negedge core_clk);
        write_edge = core_edge_count;
        if (release_at >= 2) begin
          repeat (release_at - 2)
            @(negedge core_clk);
          push_op(op_despread(13, 0, 14, 0, 1'b0, 1'b0, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0, 0, $urandom));
        end
      end
    join
  endtask

  // a wait for fill C in half 0, five passes over it, the last releasing it and waiting for fill D in half 1,
  // then five passes over half 1 that keep fill D, so that the next round starts with both halves in place
  task automatic push_passes();
    push_op(op_despread(13, 0, 14, 1, 1'b0, 1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 0, $urandom));
    for (int p = 0; p < 10; p++)
      for (int row = 0; row < 64; row++)
        push_op(op_despread(13, 0, 14, p / 5, row == 0, row == 63, 1'b0, p % 8, int'(pass_shifts[p]), 1'b1,
                            p == 4 && row == 63, p == 4 && row == 63, 1, pass_codes[p]));
  endtask

  // every symbol is the despread of the fill that its passes waited for, and fill E begins only after the
  // release read of the fifth pass over fill C
  task automatic check_passes(input string what, input int first_word, input int zero_count);
    logic [255:0] expected;
    string fill_name;
    string instead;
    int fill;
    int pass;

    if (kept_words.size() != first_word + 40) begin
      fail($sformatf("%s: %0d symbol words from ten passes, expected 40", what, kept_words.size() - first_word));
    end else begin
      for (int n = 0; n < 40; n++) begin
        pass = n / 4;
        fill = pass / 5;
        fill_name = fill == 0 ? "C" : "D";
        expected = pass_word(fill, n % 4, pass_codes[pass], pass_shifts[pass]);
        if (kept_words[first_word + n] !== expected) begin
          instead = "";
          if (kept_words[first_word + n] === pass_word(2, n % 4, pass_codes[pass], pass_shifts[pass]))
            instead = ", but of fill E";
          fail($sformatf("%s: pass %0d of 5 over fill %s, engine %0d: %h is not the despread of fill %s (%h)%s",
                         what, pass % 5 + 1, fill_name, n % 4, kept_words[first_word + n], fill_name, expected,
                         instead));
        end
      end
    end

    if (beat_zero_edges.size() != zero_count + 3)
      fail($sformatf("bench: %s, %0d fills begun, expected C, D and E", what, beat_zero_edges.size() - zero_count));
    else if (beat_zero_edges[zero_count + 2] <= release_edge[0])
      fail($sformatf("%s: beat 0 of fill E taken at edge %0d, before the fifth pass over fill C released it at %0d",
                     what, beat_zero_edges[zero_count + 2], release_edge[0]));
  endtask

  task automatic test_restart_release();
    string what;
    int write_edge;
    int release_op;
    int release_reads [2];
    int voids;
    int zero_count;
    int first_word;

    set_mode(1'b0);
    push_op(op_map_load(13, 1'b0, 0, 0, 0, 0));
    push_op(op_map_load(14, 1'b0, 0, 0, 0, 0));
    push_op(op_map_load(14, 1'b1, 0, 0, 0, 0));
    preload_both(DATA_RANDOM);
    drain();
    kept_words.delete();
    keep_words = 1'b1;

    // three dumps fill the symbol FIFO, and releases of fills B and A behind four NOPs are held before their reads.
    // the release of half 0 comes second, so a RESTART that voided only one release would let it count.
    what = "releases held by a full FIFO";
    new_fills();
    sym_ready_pct = 0;
    core_cycles(2);
    for (int i = 0; i < 3; i++)
      push_op(op_despread(13, 0, 14, 0, 1'b1, 1'b1, 1'b0, i, 0, 1'b0, 1'b0, 1'b0, 0, $urandom));
    for (int i = 0; i < 4; i++)
      push_op(op_nop(1'b1));
    for (int half = 1; half >= 0; half--)
      push_op(op_despread(13, 0, 14, half, 1'b0, 1'b0, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0, 0, $urandom));
    wait_ops_sent();
    core_cycles(20);
    release_op = ops_accepted - 1;
    release_reads = release_edge;
    voids = void_release_reads;
    zero_count = beat_zero_edges.size();

    // RESTART during the stall, then fill C begins before the held releases read
    write_restart(0, write_edge);
    send_fill(0, 0, 64);
    while (beat_zero_edges.size() == zero_count)
      @(posedge core_clk);
    core_cycles(4);
    sym_ready_pct = 100;
    drain();
    wait_beats_written();
    if (restart_edge != write_edge + 3)
      fail($sformatf("bench: %s, RESTART written at edge %0d acted at %0d", what, write_edge, restart_edge));
    if (release_edge != release_reads || void_release_reads != voids + 2)
      fail($sformatf("bench: %s, the releases were not read after the RESTART", what));
    else if (void_release_edge <= beat_zero_edges[zero_count])
      fail($sformatf("bench: %s, release read at edge %0d, beat 0 of fill C at %0d", what, void_release_edge,
                     beat_zero_edges[zero_count]));
    $display("%s: op %0d taken at edge %0d, RESTART written at %0d, fill C from edge %0d, read at %0d",
             what, release_op, accept_edges[release_op], write_edge, beat_zero_edges[zero_count], void_release_edge);
    check_status($sformatf("%s, taken before a RESTART and read during fill C", what));

    first_word = kept_words.size();
    send_fill(0, 64, 192);
    send_fill(1, 0, 256);
    send_fill(2, 0, 256);
    push_passes();
    drain();
    wait_beats_written();
    check_passes(what, first_word, zero_count);

    // fills in place and the source offering fill C, with the release taken two edges after the write or at
    // the edge at which the RESTART acts
    for (int delay = 2; delay <= 3; delay++) begin
      what = $sformatf("release taken at W+%0d", delay);
      new_fills();
      send_fill(0, 0, 32);
      core_cycles(8);
      voids = void_release_reads;
      zero_count = beat_zero_edges.size();
      release_op = ops_accepted;
      write_restart(delay, write_edge);
      drain();
      wait_beats_written();
      if (ops_accepted != release_op + 1 || accept_edges[release_op] != write_edge + delay)
        fail($sformatf("bench: %s, RESTART written at edge %0d, release taken at %0d", what, write_edge,
                       accept_edges[release_op]));
      if (restart_edge != write_edge + 3)
        fail($sformatf("bench: %s, RESTART written at edge %0d acted at %0d", what, write_edge, restart_edge));
      if (beat_zero_edges.size() != zero_count + 1 || void_release_reads != voids + 1)
        fail($sformatf("bench: %s, %0d fills begun and %0d void releases read after the RESTART", what,
                       beat_zero_edges.size() - zero_count, void_release_reads - voids));
      else if (void_release_edge <= beat_zero_edges[zero_count])
        fail($sformatf("bench: %s, release read at edge %0d, beat 0 of fill C at %0d", what, void_release_edge,
                       beat_zero_edges[zero_count]));
      $display("%s: RESTART written at edge %0d, fill C from edge %0d, release read at %0d", what, write_edge,
               beat_zero_edges[zero_count], void_release_edge);
      check_status($sformatf("%s, read during fill C", what));

      first_word = kept_words.size();
      send_fill(0, 32, 224);
      send_fill(1, 0, 256);
      send_fill(2, 0, 256);
      push_passes();
      drain();
      wait_beats_written();
      check_passes(what, first_word, zero_count);
    end

    keep_words = 1'b0;
    check_status("fills E and D in place after the RESTARTs");
    report_stalls();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "round": test_round();
      "maps": test_maps();
      "gather": test_gather();
      "fifo": test_fifo();
      "stalls": test_stalls();
      "halves": test_halves();
      "ready": test_ready();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_core_command": test_reset_core_command();
      "wait_refill": test_wait_refill();
      "wait_release": test_wait_release();
      "restart_release": test_restart_release();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("stall_bound=%d", stall_bound))
      stall_bound = 1;

    // both resets from time 0, released in turn
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);
    cfg_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    // sign-off takes twelve runs at most, so tests may share a run, named with commas and split by a core reset
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name.getc(i) != ",")
        continue;
      if (first > 0) begin
        core_cycles(8);
        core_reset_pulse(4, 1'b0);
        core_cycles(4);
      end
      run_test(test_name.substr(first, i - 1));
      first = i + 1;
    end
    core_cycles(8);
    finish_run();
  end

endmodule
