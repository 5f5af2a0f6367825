`timescale 1ns / 1ps

module vu_driver #(
  parameter int LANES = 8,
  localparam int MEM_WIDTH = 32 * LANES,
  localparam int COMMAND_WIDTH = 36 + LANES
) (
  output logic                     clk_core,
  output logic                     rst_core_n,
  output logic                     clk_mem,
  output logic                     rst_mem_n,

  output logic                     cmd_valid,
  input  logic                     cmd_ready,
  output logic [COMMAND_WIDTH-1:0] cmd_word,
  input  logic                     rsp_valid,
  output logic                     rsp_ready,
  input  logic [31:0]              rsp_data,
  input  logic                     rsp_error,

  input  logic                     mem_req_valid,
  output logic                     mem_req_ready,
  input  logic                     mem_req_write,
  input  logic [15:0]              mem_req_addr,
  input  logic [LANES-1:0]         mem_req_mask,
  input  logic [MEM_WIDTH-1:0]     mem_req_data,
  output logic                     mem_load_valid,
  input  logic                     mem_load_ready,
  output logic [MEM_WIDTH-1:0]     mem_load_data
);

  localparam logic [3:0] OP_MAC = 4'd0;
  localparam logic [3:0] OP_MACI = 4'd1;
  localparam logic [3:0] OP_MOVI = 4'd2;
  localparam logic [3:0] OP_SLIDE = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_SUM = 4'd5;
  localparam logic [3:0] OP_LOAD = 4'd6;
  localparam logic [3:0] OP_STORE = 4'd7;

  // the lane whose multiply-add is signed and saturates, as the design's VU_DROP_LANE gives it, or -1 for none
`ifdef VU_DROP_LANE
  localparam int DROP_LANE = `VU_DROP_LANE;
`else
  localparam int DROP_LANE = -1;
`endif

  localparam int QUEUE = 256;
  localparam int WATCHDOG_CYCLES = 20000;

  // run settings
  string test;
  int seed;
  real core_period, mem_base, mem_period;
  bit drift, core_resets, mem_resets, heavy_stalls;
  bit directed, directed_done;
  int commands_target;

  int errors;
  longint core_cycle, mem_cycle;
  int core_reset_count, mem_reset_count;
  int seen_core_resets, seen_mem_resets, seen_core_resets_at_mem, seen_mem_resets_at_mem;
  bit finished;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // every process draws from its own xorshift state, because processes that wake at the same
  // instant run in an order of the simulator's choosing and one shared state would pass it on to the stimulus
  localparam int STREAM_SETUP = 0;
  localparam int STREAM_DRIFT = 1;
  localparam int STREAM_CORE_RESET = 2;
  localparam int STREAM_MEM_RESET = 3;
  localparam int STREAM_COMMAND = 4;
  localparam int STREAM_MEMORY = 5;
  localparam int STREAM_DIRECTED = 6;
  localparam int STREAMS = 7;

  logic [63:0] random_state [STREAMS];

  function automatic logic [31:0] random32(input int stream);
    logic [63:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_range(input int stream, input int high, input int low);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return random_range(stream, 99, 0) < percent;
  endfunction

  // architectural state
  logic [31:0] model [LANES][256];
  bit known [LANES][256];
  logic [MEM_WIDTH-1:0] memory [65536];

  // stores expected at the memory port, oldest first
  logic [15:0] store_address [QUEUE];
  logic [MEM_WIDTH-1:0] store_data [QUEUE];
  logic [LANES-1:0] store_known [QUEUE];
  logic [LANES-1:0] store_mask [QUEUE];
  bit store_lost_ok [QUEUE];
  int store_resets [QUEUE];
  int store_head, store_tail;

  // reads expected at the memory port, oldest first
  logic [15:0] read_address [QUEUE];
  logic [LANES-1:0] read_mask [QUEUE];
  int read_command [QUEUE];
  int read_beat [QUEUE];
  int read_resets [QUEUE];
  bit read_lost_ok [QUEUE];
  int read_head, read_tail;

  // reset assertions of either side
  longint reset_mem_cycle [$];
  realtime reset_time [$];

  // read beats owed by the memory
  logic [MEM_WIDTH-1:0] beat_data [QUEUE];
  longint beat_due [QUEUE];
  int beat_head, beat_tail;
  bit beat_spurious;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mem_ns=%f", mem_base)) mem_base = 10.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    if (!$value$plusargs("commands=%d", commands_target)) commands_target = 4000;
    drift = $test$plusargs("drift");
    heavy_stalls = $test$plusargs("stalls");
    core_resets = test == "core_reset" || test == "both_reset";
    mem_resets = test == "mem_reset" || test == "both_reset";
    directed = test == "reset_overlap" || test == "link_down" || test == "offer_reset";
    mem_period = mem_base;
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20) ^ 64'(seed)
                             ^ (64'(stream) * 64'hbf58_476d_1ce4_e5b9);
    $display("test %s seed %0d lanes %0d core %0.3f ns mem %0.3f ns%s", test, seed, LANES,
             core_period, mem_base, drift ? " drifting" : "");
    for (int address = 0; address < 65536; address++) begin
      for (int lane = 0; lane < LANES; lane++) memory[address][lane*32 +: 32] = random32(STREAM_SETUP);
    end
  end

  // clocks
  realtime core_edge_last, core_edge_next, mem_edge_last, mem_edge_next;

  initial begin
    clk_core = 1'b0;
    #0.001;
    #(core_period / 3.0);
    forever begin
      core_edge_last = $realtime;
      core_edge_next = $realtime + core_period / 2.0;
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_mem = 1'b0;
    #0.001;
    forever begin
      mem_edge_last = $realtime;
      mem_edge_next = $realtime + mem_period / 2.0;
      #(mem_period / 2.0) clk_mem = ~clk_mem;
    end
  end

  // both the last and the next edge are compared, as the clock process may run before or after the caller
  function automatic bit near_clock_edge();
    realtime now;
    now = $realtime;
    return now - core_edge_last < 0.002 || core_edge_next - now < 0.002 ||
           now - mem_edge_last < 0.002 || mem_edge_next - now < 0.002;
  endfunction

  initial begin
    #1;
    while (drift) begin
      repeat (random_range(STREAM_DRIFT, 256, 32)) @(posedge clk_mem);
      mem_period = mem_base * (0.4 + 0.02 * random_range(STREAM_DRIFT, 90, 0));
    end
  end

  // resets, asserted at any time and released away from the clock edges
  initial begin
    rst_core_n = 1'b0;
    #0.001;
    #(core_period * 4.6);
    rst_core_n = 1'b1;
    while (core_resets) begin
      #(core_period * random_range(STREAM_CORE_RESET, 2500, 300)
        + 0.37 * random_range(STREAM_CORE_RESET, 9, 0));
      // half of the resets hit while the memory still owes load beats
      if (chance(STREAM_CORE_RESET, 50)) wait (beat_head != beat_tail || !core_resets);
      #(core_period * (0.1 * random_range(STREAM_CORE_RESET, 30, 0) + 0.013));

      // never on an edge of either clock, where the bench and the design would race
      while (near_clock_edge()) #0.011;
      if (!core_resets) break;
      rst_core_n = 1'b0;
      #(core_period * 0.1 * random_range(STREAM_CORE_RESET, 60, 2));
      // hold the reset until a rising edge has seen it, or a short pulse ends with no command waiting
      wait (seen_core_resets == core_reset_count);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
  end

  initial begin
    rst_mem_n = 1'b0;
    #0.001;
    #(mem_base * 6.3);
    rst_mem_n = 1'b1;
    while (mem_resets) begin
      #(core_period * random_range(STREAM_MEM_RESET, 2500, 300)
        + 0.29 * random_range(STREAM_MEM_RESET, 9, 0));
      // half of them hit while stores are on their way
      if (chance(STREAM_MEM_RESET, 50)) wait (store_head != store_tail || !mem_resets);
      // the drift process can change mem_period at the instant the wait ends, so take the fixed period
      #(mem_base * (0.1 * random_range(STREAM_MEM_RESET, 30, 0) + 0.017));

      while (near_clock_edge()) #0.011;
      if (!mem_resets) break;
      rst_mem_n = 1'b0;
      #(mem_period * 0.1 * random_range(STREAM_MEM_RESET, 60, 2));
      // the memory model resets on a rising edge, so a pulse between two edges would leave
      // the beat on offer counted as owed after the memory had dropped its owed beats
      wait (seen_mem_resets_at_mem == mem_reset_count);
      @(negedge clk_mem);
      rst_mem_n = 1'b1;
    end
  end

  realtime last_core_reset_time, last_mem_reset_time;

  always @(negedge rst_core_n) begin
    core_reset_count++;
    last_core_reset_time = $realtime;
    reset_mem_cycle.push_back(mem_cycle);
    reset_time.push_back($realtime);
  end

  always @(negedge rst_mem_n) begin
    mem_reset_count++;
    last_mem_reset_time = $realtime;
    reset_mem_cycle.push_back(mem_cycle);
    reset_time.push_back($realtime);
  end

  // command stream
  bit pending;
  logic [3:0] pending_op;
  logic [7:0] pending_d, pending_a;
  logic [15:0] pending_value;
  logic [LANES-1:0] pending_mask;
  int pending_beats, pending_store_first, pending_epoch, pending_resets;
  longint pending_taken_cycle, pending_offered_cycle;
  realtime pending_taken_time;
  logic [MEM_WIDTH-1:0] pending_row [8];
  bit pending_row_seen [8];
  int initial_loads, accepted, completed, memory_ok, memory_failed;
  int idle_cycles;
  bit link_unsure;
  longint lost_window_end;

  // last answered command
  longint answer_taken_cycle;
  int answer_edges;
  logic answer_error;
  logic [31:0] answer_data;

  // latest return of the link
  realtime link_released, link_deadline;

  // directed stimulus
  localparam int FLOW_OFF = 0;
  localparam int FLOW_LOADS = 1;
  localparam int FLOW_MIXED = 2;

  logic [COMMAND_WIDTH-1:0] script_word [$];
  longint script_cycle [$];
  int flow;
  int flow_register;
  bit flow_loaded [256];
  int answer_hold;

  // a command pulled back while the core is in reset
  longint withdraw_cycle = -1;
  bit withdraw_valid;
  logic [COMMAND_WIDTH-1:0] withdraw_word;

  function automatic logic [COMMAND_WIDTH-1:0] command(input logic [3:0] op, input logic [7:0] d,
                                                       input logic [7:0] a, input logic [15:0] value);
    return {op, d, a, value, {LANES{1'b1}}};
  endfunction

  // loads write registers 0 to 127, stores read 128 to 255
  function automatic logic [COMMAND_WIDTH-1:0] flow_command();
    logic [15:0] address;
    address = random32(STREAM_COMMAND);
    if (flow == FLOW_MIXED && chance(STREAM_COMMAND, 40))
      return command(OP_STORE, 8'(random_range(STREAM_COMMAND, 2, 0)), 8'(random_range(STREAM_COMMAND, 250, 128)),
                     address);
    flow_register = (flow_register + 1) % 128;
    return command(OP_LOAD, 8'(flow_register), 8'd0, address);
  endfunction

  // 12 cycles of the slower clock plus 9 of the faster, whichever reset was released later
  function automatic realtime link_recovery_time();
    return core_period > mem_period ? 12 * core_period + 9 * mem_period : 12 * mem_period + 9 * core_period;
  endfunction

  function automatic logic [COMMAND_WIDTH-1:0] next_command();
    logic [3:0] op;
    logic [7:0] d, a;
    logic [15:0] value;
    logic [LANES-1:0] mask;
    int pick;
    d = random32(STREAM_COMMAND);
    a = random32(STREAM_COMMAND);
    value = random32(STREAM_COMMAND);
    mask = chance(STREAM_COMMAND, 50) ? {LANES{1'b1}} : LANES'(random32(STREAM_COMMAND));
    pick = random_range(STREAM_COMMAND, 99, 0);
    if (initial_loads < 32) begin
      op = OP_LOAD;
      d = 8'(initial_loads * 8);
      a = 8'd7;
      mask = {LANES{1'b1}};
      initial_loads++;
    end else if (pick < 15) op = OP_MAC;
    else if (pick < 25) op = OP_MACI;
    else if (pick < 35) op = OP_MOVI;
    else if (pick < 47) op = OP_SLIDE;
    else if (pick < 58) op = OP_READ;
    else if (pick < 68) op = OP_SUM;
    else if (pick < 81) op = OP_LOAD;
    else if (pick < 96) op = OP_STORE;
    else op = 4'(8 + random_range(STREAM_COMMAND, 7, 0));
    return {op, d, a, value, mask};
  endfunction

  function automatic void forget_pending();
    int count;
    count = pending_op == OP_LOAD ? pending_beats : 1;
    if (pending_op <= OP_SLIDE || pending_op == OP_LOAD) begin
      for (int k = 0; k < count; k++)
        for (int lane = 0; lane < LANES; lane++)
          if (pending_mask[lane]) known[lane][8'(pending_d + k)] = 1'b0;
    end
  endfunction

  function automatic void mark_stores_lost();
    for (int index = store_head; index != store_tail; index = (index + 1) % QUEUE)
      store_lost_ok[index] = 1'b1;
  endfunction

  function automatic void mark_reads_lost();
    for (int index = read_head; index != read_tail; index = (index + 1) % QUEUE)
      read_lost_ok[index] = 1'b1;
  endfunction

  function automatic void accept(input logic [COMMAND_WIDTH-1:0] word);
    {pending_op, pending_d, pending_a, pending_value, pending_mask} = word;
    pending_beats = pending_op == OP_LOAD ? pending_a[2:0] + 1 : pending_d[2:0] + 1;
    pending = 1'b1;
    pending_epoch = seen_core_resets + seen_mem_resets;
    pending_resets = reset_mem_cycle.size();
    pending_taken_cycle = core_cycle;
    pending_taken_time = $realtime;
    pending_offered_cycle = -1;
    accepted++;
    if (pending_op == OP_LOAD) begin
      for (int k = 0; k < pending_beats; k++) begin
        read_address[read_tail] = pending_value + 16'(k);
        read_mask[read_tail] = pending_mask;
        read_command[read_tail] = accepted;
        read_beat[read_tail] = k;
        read_resets[read_tail] = pending_resets;
        read_lost_ok[read_tail] = 1'b0;
        pending_row_seen[k] = 1'b0;
        read_tail = (read_tail + 1) % QUEUE;
        if (read_tail == read_head) fail("read queue overflow");
      end
    end
    if (pending_op == OP_STORE) begin
      pending_store_first = store_tail;
      for (int k = 0; k < pending_beats; k++) begin
        store_address[store_tail] = pending_value + 16'(k);
        store_mask[store_tail] = pending_mask;
        store_resets[store_tail] = pending_resets;
        store_lost_ok[store_tail] = core_cycle < lost_window_end;
        for (int lane = 0; lane < LANES; lane++) begin
          store_data[store_tail][lane*32 +: 32] = model[lane][8'(pending_a + k)];
          store_known[store_tail][lane] = known[lane][8'(pending_a + k)];
        end
        store_tail = (store_tail + 1) % QUEUE;
      end
    end
  endfunction

  // rows of the load's own reads
  function automatic void apply_load_beats(input int count);
    logic [MEM_WIDTH-1:0] row;
    for (int k = 0; k < count; k++) begin
      row = pending_row[k];
      if (!pending_row_seen[k]) begin
        fail($sformatf("load of row %h answered beat %0d, whose read never reached the memory", pending_value, k));
        row = 'x;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_mask[lane]) begin
          model[lane][8'(pending_d + k)] = row[lane*32 +: 32];
          known[lane][8'(pending_d + k)] = !$isunknown(row[lane*32 +: 32]);
        end
      end
    end
  endfunction

  int saturated_high, saturated_low;

  // a lane's multiply-add: unsigned modulo 2**32, or in the drop lane signed and limited to the 32-bit range
  function automatic logic [31:0] multiply_add(input int lane, input logic [15:0] a, input logic [15:0] b,
                                               input logic [31:0] c);
    longint exact;
    if (lane != DROP_LANE) return a * b + c;
    exact = longint'($signed(a)) * longint'($signed(b)) + longint'($signed(c));
    if (exact > 64'sh7fff_ffff) begin
      saturated_high++;
      return 32'h7fff_ffff;
    end
    if (exact < -64'sh8000_0000) begin
      saturated_low++;
      return 32'h8000_0000;
    end
    return exact[31:0];
  endfunction

  function automatic void respond(input logic [31:0] data, input logic error);
    logic [31:0] result [LANES];
    bit result_known [LANES];
    logic [31:0] expected;
    bit expected_known;
    int source;

    answer_edges = int'(pending_offered_cycle - pending_taken_cycle) - 1;
    answer_taken_cycle = pending_taken_cycle;
    answer_error = error;
    answer_data = data;

    case (pending_op)
      OP_MAC, OP_MACI, OP_MOVI, OP_SLIDE: begin
        if (error || data != 0) fail($sformatf("op %0d answered %0d error %0b", pending_op, data, error));
        for (int lane = 0; lane < LANES; lane++) begin
          source = (lane + pending_value) % LANES;
          case (pending_op)
            OP_MAC: begin
              result[lane] = multiply_add(lane, model[lane][pending_a][15:0], model[lane][pending_value[7:0]][15:0],
                                          model[lane][pending_d]);
              result_known[lane] = known[lane][pending_a] && known[lane][pending_value[7:0]]
                                   && known[lane][pending_d];
            end
            OP_MACI: begin
              result[lane] = multiply_add(lane, model[lane][pending_a][15:0], pending_value, model[lane][pending_d]);
              result_known[lane] = known[lane][pending_a] && known[lane][pending_d];
            end
            OP_MOVI: begin
              result[lane] = {16'd0, pending_value};
              result_known[lane] = 1'b1;
            end
            default: begin
              result[lane] = model[source][pending_a];
              result_known[lane] = known[source][pending_a];
            end
          endcase
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (pending_mask[lane]) begin
            model[lane][pending_d] = result[lane];
            known[lane][pending_d] = result_known[lane];
          end
        end
      end

      OP_READ, OP_SUM: begin
        if (pending_op == OP_READ) begin
          source = pending_value % LANES;
          expected = model[source][pending_a];
          expected_known = known[source][pending_a];
        end else begin
          expected = 0;
          expected_known = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (pending_mask[lane]) begin
              expected += model[lane][pending_a];
              expected_known &= known[lane][pending_a];
            end
          end
        end
        if (error) fail($sformatf("op %0d answered with an error", pending_op));
        else if (expected_known && data !== expected)
          fail($sformatf("op %0d of register %0d answered %h, expected %h", pending_op, pending_a, data,
                         expected));
      end

      OP_LOAD, OP_STORE: begin
        if (!error) begin
          if (data != pending_beats) fail($sformatf("op %0d answered %0d beats of %0d", pending_op, data,
                                                    pending_beats));
          memory_ok++;
          // only load data proves that the link has come back since the last reset
          if (pending_op == OP_LOAD && pending_epoch == seen_core_resets + seen_mem_resets) link_unsure = 1'b0;
        end else begin
          memory_failed++;
          if (!link_unsure) fail($sformatf("op %0d failed while the link was up (resets at %0.1f and %0.1f ns)",
                                           pending_op, last_core_reset_time, last_mem_reset_time));
          if (data >= pending_beats) fail($sformatf("op %0d failed after %0d beats", pending_op, data));
          if (answer_edges > 1 && last_mem_reset_time < pending_taken_time - 3 * core_period)
            fail($sformatf("op %0d taken at %0.1f ns failed after %0d edges, not at once, with no memory reset since %0.1f ns",
                           pending_op, pending_taken_time, answer_edges, last_mem_reset_time));
          if (directed && pending_taken_time > link_deadline && reset_time[$] < pending_taken_time)
            fail($sformatf("op %0d taken at %0.1f ns failed %0.1f ns after the later reset was released", pending_op,
                           pending_taken_time, pending_taken_time - link_released));
        end
        if (pending_op == OP_LOAD) begin
          apply_load_beats(error ? data : pending_beats);
          for (int k = 0; k < (error ? data : pending_beats); k++) flow_loaded[8'(pending_d + k)] = 1'b1;
          // a load that failed at once sent no read, and the reads of any other failed load may be lost
          if (error && answer_edges == 1) drop_reads(accepted);
          else if (error)
            for (int index = read_head; index != read_tail; index = (index + 1) % QUEUE)
              if (read_command[index] == accepted) read_lost_ok[index] = 1'b1;
        end else if (error) begin
          // beats never pushed are not expected, the rest may be lost
          for (int index = pending_store_first; index != store_tail; index = (index + 1) % QUEUE)
            store_lost_ok[index] = 1'b1;
          if ((pending_store_first + data - store_head + QUEUE) % QUEUE <= (store_tail - store_head + QUEUE) % QUEUE)
            store_tail = (pending_store_first + data) % QUEUE;
          else
            store_tail = store_head;
        end
      end

      default: if (!error || data != 0) fail($sformatf("illegal op %0d answered %0d error %0b", pending_op,
                                                       data, error));
    endcase
    pending = 1'b0;
    completed++;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    if (core_reset_count != seen_core_resets) begin
      seen_core_resets = core_reset_count;
      if (pending) forget_pending();
      pending = 1'b0;
      link_unsure = 1'b1;
      mark_stores_lost();
      mark_reads_lost();
    end
    if (mem_reset_count != seen_mem_resets) begin
      seen_mem_resets = mem_reset_count;
      link_unsure = 1'b1;
      mark_stores_lost();
      mark_reads_lost();
      lost_window_end = core_cycle + 12;
    end
    if (rst_core_n && pending && rsp_valid && pending_offered_cycle < 0) pending_offered_cycle = core_cycle;

    if (!rst_core_n && (cmd_ready || rsp_valid)) fail("command port active in reset");

    if (rst_core_n && rsp_valid && rsp_ready) begin
      if (!pending) fail("response without a command");
      else respond(rsp_data, rsp_error);
    end
    if (rst_core_n && cmd_valid && cmd_ready) begin
      if (pending) fail("command taken before the last response");
      accept(cmd_word);
    end

    // inputs for the next edge; a command is always waiting when a reset ends
    if (!(cmd_valid && !(cmd_ready && rst_core_n))) begin
      if (directed) begin
        if (script_word.size() > 0 && core_cycle + 1 >= script_cycle[0]) begin
          cmd_valid <= 1'b1;
          cmd_word <= script_word.pop_front();
          void'(script_cycle.pop_front());
        end else if (flow != FLOW_OFF) begin
          cmd_valid <= 1'b1;
          cmd_word <= flow_command();
        end else begin
          cmd_valid <= 1'b0;
        end
      end else if (!rst_core_n || (completed + int'(pending) < commands_target && chance(STREAM_COMMAND, heavy_stalls ? 30 : 70))) begin
        cmd_valid <= 1'b1;
        cmd_word <= next_command();
      end else begin
        cmd_valid <= 1'b0;
      end
    end
    if (core_cycle == withdraw_cycle) begin
      cmd_valid <= withdraw_valid;
      cmd_word <= withdraw_word;
    end

    // a response held for a few cycles moves the loads that follow against the edges of the link
    if (directed) begin
      if (answer_hold > 0 && rsp_valid && rst_core_n) answer_hold--;
      rsp_ready <= answer_hold == 0;
    end else begin
      rsp_ready <= chance(STREAM_COMMAND, heavy_stalls ? 25 : 80);
    end

    if (pending && !(rsp_valid && rsp_ready)) idle_cycles++;
    else idle_cycles = 0;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("no response from the command port to op %0d (request %b, beats owed %0d, load ready %b)",
                     pending_op, mem_req_valid, (beat_tail - beat_head + QUEUE) % QUEUE, mem_load_ready));
      idle_cycles = 0;
    end
  end

  // memory
  longint last_core_reset_at_mem, last_mem_reset_at_mem;
  logic held_request_valid, held_load_valid;
  logic [16+LANES+MEM_WIDTH:0] held_request;
  logic [MEM_WIDTH-1:0] merged;
  int lane_count;

  // requests from before a reset
  function automatic void check_fresh(input int resets, input string kind);
    longint late;
    if (reset_mem_cycle.size() <= resets) return;
    late = mem_cycle - reset_mem_cycle[resets];
    if (late > 3) fail($sformatf("%s of row %h from a command taken before the reset at %0.1f ns reached the memory %0d cycles after it",
                                 kind, mem_req_addr, reset_time[resets], late));
  endfunction

  function automatic void take_read();
    int index;
    while (read_head != read_tail && read_lost_ok[read_head] && read_address[read_head] != mem_req_addr)
      read_head = (read_head + 1) % QUEUE;
    if (read_head == read_tail || read_address[read_head] != mem_req_addr) begin
      fail($sformatf("read of row %h that no command made", mem_req_addr));
      return;
    end
    index = read_head;
    read_head = (read_head + 1) % QUEUE;
    if (mem_req_mask != read_mask[index])
      fail($sformatf("read of row %h has mask %b, expected %b", mem_req_addr, mem_req_mask, read_mask[index]));
    check_fresh(read_resets[index], "read");
    if (pending && read_command[index] == accepted) begin
      pending_row[read_beat[index]] = memory[mem_req_addr];
      pending_row_seen[read_beat[index]] = 1'b1;
    end
  endfunction

  function automatic void drop_reads(input int serial);
    int kept;
    kept = read_head;
    for (int index = read_head; index != read_tail; index = (index + 1) % QUEUE) begin
      if (read_command[index] != serial) begin
        read_address[kept] = read_address[index];
        read_mask[kept] = read_mask[index];
        read_command[kept] = read_command[index];
        read_beat[kept] = read_beat[index];
        read_resets[kept] = read_resets[index];
        read_lost_ok[kept] = read_lost_ok[index];
        kept = (kept + 1) % QUEUE;
      end
    end
    read_tail = kept;
  endfunction

  function automatic bit store_matches(input int index);
    if (store_address[index] != mem_req_addr || store_mask[index] != mem_req_mask) return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (store_mask[index][lane] && store_known[index][lane] &&
          store_data[index][lane*32 +: 32] !== mem_req_data[lane*32 +: 32]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_mem) begin
    mem_cycle++;

    if (mem_reset_count != seen_mem_resets_at_mem || !rst_mem_n) begin
      seen_mem_resets_at_mem = mem_reset_count;
      last_mem_reset_at_mem = mem_cycle;
      beat_head = beat_tail;
      // a beat left on offer by a pulse that no edge saw is no longer owed
      if (mem_load_valid) beat_spurious = 1'b1;
    end
    if (core_reset_count != seen_core_resets_at_mem) begin
      seen_core_resets_at_mem = core_reset_count;
      last_core_reset_at_mem = mem_cycle;
    end

    if (!rst_mem_n && (mem_req_valid || mem_load_ready)) fail("memory port active in reset");

    // a request offered stays until taken, unless a reset of the core withdrew it
    if (rst_mem_n && held_request_valid && mem_cycle > last_core_reset_at_mem + 16 &&
        mem_cycle > last_mem_reset_at_mem + 1 &&
        (!mem_req_valid || {mem_req_write, mem_req_addr, mem_req_mask, mem_req_write ? mem_req_data : '0}
                           !== held_request)) fail("memory request changed before it was taken");

    if (rst_mem_n && mem_req_valid && mem_req_ready) begin
      if (mem_req_write) begin
        while (store_head != store_tail && store_lost_ok[store_head] && !store_matches(store_head))
          store_head = (store_head + 1) % QUEUE;
        if (store_head == store_tail || !store_matches(store_head))
          fail($sformatf("unexpected store to %h mask %b", mem_req_addr, mem_req_mask));
        else begin
          check_fresh(store_resets[store_head], "store");
          store_head = (store_head + 1) % QUEUE;
        end
        merged = memory[mem_req_addr];
        for (int lane = 0; lane < LANES; lane++)
          if (mem_req_mask[lane]) merged[lane*32 +: 32] = mem_req_data[lane*32 +: 32];
        memory[mem_req_addr] = merged;
      end else begin
        take_read();
        beat_data[beat_tail] = memory[mem_req_addr];
        beat_due[beat_tail] = mem_cycle + random_range(STREAM_MEMORY, directed ? 3 : heavy_stalls ? 40 : 12, 1);
        beat_tail = (beat_tail + 1) % QUEUE;
      end
    end
    held_request_valid = mem_req_valid && !mem_req_ready && rst_mem_n;
    held_request = {mem_req_write, mem_req_addr, mem_req_mask, mem_req_write ? mem_req_data : '0};

    if (rst_mem_n && mem_load_valid && mem_load_ready) begin
      if (beat_spurious) beat_spurious = 1'b0;
      else beat_head = (beat_head + 1) % QUEUE;
      mem_load_valid <= 1'b0;
      held_load_valid = 1'b0;
    end else begin
      held_load_valid = mem_load_valid;
    end

    // a beat nobody asked for waits at the port when the reset ends; the block must drop it
    if (!rst_mem_n) begin
      beat_spurious = 1'b1;
      mem_load_valid <= 1'b1;
      mem_load_data <= {LANES{32'hdead_beef}};
      mem_req_ready <= 1'b1;
    end else begin
      if (!held_load_valid && !beat_spurious && beat_head != beat_tail && beat_due[beat_head] <= mem_cycle &&
          (directed || chance(STREAM_MEMORY, heavy_stalls ? 40 : 85))) begin
        mem_load_valid <= 1'b1;
        mem_load_data <= beat_data[beat_head];
      end
      mem_req_ready <= directed || chance(STREAM_MEMORY, heavy_stalls ? 30 : 75);
    end
  end

  // directed tests

  // the command port is sampled at falling edges, where no rising edge can still be moving it
  task automatic settle(input int cycles);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while ((script_word.size() > 0 || pending || cmd_valid) && waited < 4000);
    if (waited >= 4000) fail("the command port stopped answering");
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic issue(input logic [COMMAND_WIDTH-1:0] word, input longint at);
    script_word.push_back(word);
    script_cycle.push_back(at);
    settle(0);
  endtask

  // reads left over belong to failed loads
  function automatic void check_drained();
    while (store_head != store_tail) begin
      if (!store_lost_ok[store_head]) fail($sformatf("store to %h never reached memory", store_address[store_head]));
      store_head = (store_head + 1) % QUEUE;
    end
    read_head = read_tail;
  endfunction

  task automatic fill_registers();
    for (int block = 0; block < 32; block++)
      issue(command(OP_LOAD, 8'(block * 8), 8'd7, 16'(random32(STREAM_DIRECTED))), 0);
    settle(20);
  endtask

  task automatic pulse_reset(input bit core_side, input realtime hold);
    while (near_clock_edge()) #0.011;
    if (core_side) rst_core_n = 1'b0;
    else rst_mem_n = 1'b0;
    #(hold);
    while (near_clock_edge()) #0.011;
    if (core_side) rst_core_n = 1'b1;
    else rst_mem_n = 1'b1;
  endtask

  // second reset during the recovery
  task automatic overlap_episode(input bit core_first, input realtime gap, input int lag);
    realtime slow;
    logic [15:0] address;

    slow = core_period > mem_period ? core_period : mem_period;
    flow = FLOW_MIXED;
    repeat (random_range(STREAM_DIRECTED, 12, 4)) @(posedge clk_core);

    // loads only from the first reset
    flow = FLOW_LOADS;
    do @(posedge clk_core); while (cmd_word[COMMAND_WIDTH-1 -: 4] != OP_LOAD);
    for (int index = 0; index < 256; index++) flow_loaded[index] = 1'b0;
    #(core_period * 0.01 * random_range(STREAM_DIRECTED, 99, 0));

    link_deadline = 1.0e9;
    pulse_reset(core_first, 3 * core_period);
    answer_hold = lag;
    #(gap);
    pulse_reset(!core_first, 3 * core_period);
    link_released = $realtime;
    link_deadline = link_released + link_recovery_time();

    while ($realtime < link_deadline + 4 * slow) @(posedge clk_core);
    flow = FLOW_OFF;
    // a fast memory clock costs most of the run time and is not needed from here on
    if (mem_period < core_period) mem_period = core_period;
    settle(10);

    // check the loaded registers
    for (int register = 0; register < 256; register++)
      if (flow_loaded[register]) issue(command(OP_SUM, 8'd0, 8'(register), 16'd0), 0);
    while ($realtime < link_deadline) @(posedge clk_core);
    address = random32(STREAM_DIRECTED);
    issue(command(OP_STORE, 8'd0, 8'(flow_register), address), 0);
    issue(command(OP_LOAD, 8'd200, 8'd0, address), 0);
    issue(command(OP_SUM, 8'd0, 8'd200, 16'd0), 0);
    settle(10);
    check_drained();
  endtask

  function automatic bit near_edge_at(input realtime at, input realtime core_edge, input realtime mem_edge);
    realtime core_offset, mem_offset;
    core_offset = at - core_edge;
    core_offset -= $floor(core_offset / (core_period / 2.0)) * (core_period / 2.0);
    mem_offset = at - mem_edge;
    mem_offset -= $floor(mem_offset / (mem_period / 2.0)) * (mem_period / 2.0);
    return core_offset < 0.002 || core_period / 2.0 - core_offset < 0.002 ||
           mem_offset < 0.002 || mem_period / 2.0 - mem_offset < 0.002;
  endfunction

  localparam int KINDS = 5;
  localparam int KIND_PROBE = 0;

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "load of 1 beat";
      1: return "load of 8 beats";
      2: return "store of 1 beat";
      3: return "store of 3 beats";
      default: return "store of 8 beats";
    endcase
  endfunction

  function automatic logic [COMMAND_WIDTH-1:0] kind_command(input int kind, input logic [15:0] address);
    case (kind)
      0: return command(OP_LOAD, 8'd240, 8'd0, address);
      1: return command(OP_LOAD, 8'd224, 8'd7, address);
      2: return command(OP_STORE, 8'd0, 8'd240, address);
      3: return command(OP_STORE, 8'd2, 8'd224, address);
      default: return command(OP_STORE, 8'd7, 8'd224, address);
    endcase
  endfunction

  int trial_edges [KINDS];
  logic trial_error [KINDS];
  logic [31:0] trial_data [KINDS];
  longint trial_phase [KINDS];

  // one command against a short memory reset
  task automatic link_down_trial(input realtime offset, input int taken_edge, input int kind);
    longint base, take;
    realtime start, mem_edge, assert_at, release_at;

    settle(40);
    check_drained();

    // the clocks are exact to the picosecond, and at a ratio of 2.5 every second core edge sees the same memory phase
    do begin
      @(posedge clk_core);
      #0.01;
    end while (core_cycle % 2 != 0);
    base = core_cycle;
    start = $realtime - 0.01;
    mem_edge = mem_edge_next;

    assert_at = start + 2 * core_period + offset;
    while (near_edge_at(assert_at, start, mem_edge)) assert_at += 0.011;
    release_at = assert_at + 0.2 * core_period;
    while (near_edge_at(release_at, start, mem_edge)) release_at += 0.011;
    take = base + longint'($floor((assert_at - start) / core_period)) + taken_edge;
    trial_phase[kind] = longint'((assert_at - start) * 1000.0) * 100000 + longint'((mem_edge - start) * 1000.0);

    script_word.push_back(kind_command(kind, random32(STREAM_DIRECTED)));
    script_cycle.push_back(take);
    link_deadline = 1.0e9;
    #(assert_at - $realtime);
    rst_mem_n = 1'b0;
    #(release_at - assert_at);
    rst_mem_n = 1'b1;
    link_released = $realtime;
    link_deadline = link_released + link_recovery_time();

    settle(0);
    if (answer_taken_cycle != take)
      fail($sformatf("command meant for core edge %0d was taken at edge %0d", take, answer_taken_cycle));
    trial_edges[kind] = answer_edges;
    trial_error[kind] = answer_error;
    trial_data[kind] = answer_data;
  endtask

  // a one-beat load at the same edge and phase shows whether the link was down, falling or up. Edge 0 is the
  // last core edge before the reset.
  task automatic link_down_test();
    int down_edges, up_edges;
    realtime offset;
    string outcome;

    mem_base = core_period / 2.5;
    mem_period = mem_base;
    #(core_period * 8);
    fill_registers();

    for (int step = 0; step < 20; step++) begin
      offset = 2 * core_period * step / 20.0 + 0.003;
      down_edges = 0;
      up_edges = 0;
      for (int taken_edge = 0; taken_edge < 40 && up_edges < 2; taken_edge++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          link_down_trial(offset, taken_edge, kind);
          if (trial_phase[kind] != trial_phase[KIND_PROBE])
            fail("a trial did not repeat the clock phase of its probe");
        end
        if (!trial_error[KIND_PROBE]) up_edges++;
        else if (up_edges > 0) fail($sformatf("the link fell again at edge %0d of a memory reset", taken_edge));
        if (trial_error[KIND_PROBE] && trial_edges[KIND_PROBE] == 1) down_edges++;
        if (taken_edge >= 3 && trial_error[KIND_PROBE] && trial_edges[KIND_PROBE] != 1)
          fail($sformatf("a load taken at edge %0d of a memory reset saw the link fall", taken_edge));

        for (int kind = 1; kind < KINDS; kind++) begin
          outcome = $sformatf("%s taken at edge %0d of a memory reset at +%0.3f ns answered rsp_error %0b rsp_data %0d after %0d edges",
                              kind_name(kind), taken_edge, offset, trial_error[kind], trial_data[kind], trial_edges[kind]);
          if (trial_error[KIND_PROBE] && trial_edges[KIND_PROBE] == 1) begin
            if (!(trial_error[kind] && trial_edges[kind] == 1 && trial_data[kind] == 0))
              fail({outcome, ", where a load found the link down"});
          end else if (trial_error[KIND_PROBE]) begin
            if (!(trial_error[kind] && trial_edges[kind] == trial_edges[KIND_PROBE]))
              fail({outcome, $sformatf(", where a load saw the link fall after %0d", trial_edges[KIND_PROBE])});
          end else if (trial_error[kind]) begin
            fail({outcome, ", where a load found the link up"});
          end
        end
      end
      if (down_edges == 0) fail($sformatf("no load found the link down after a memory reset at +%0.3f ns", offset));
      if (up_edges < 2) fail($sformatf("the link did not come back after a memory reset at +%0.3f ns", offset));
    end

    settle(40);
    for (int register = 224; register < 241; register++)
      issue(command(OP_SUM, 8'd0, 8'(register), 16'd0), 0);
    settle(40);
    check_drained();
  endtask

  // a MOVI offered at edge -1 meets a core reset that asserts before edge 0. It stays on offer up to the
  // withdrawal edge and is then pulled back or replaced by a READ of its register, before the release.
  task automatic offer_trial(input realtime offset, input int withdraw_edge, input bit replace,
                             input logic [7:0] register, input logic [15:0] value, input logic [LANES-1:0] mask);
    logic [COMMAND_WIDTH-1:0] movi;
    logic [31:0] held [LANES];
    longint first;
    realtime start, mem_edge, assert_at, release_at;
    int lowest;
    string wrong, how;

    settle(4);
    lowest = LANES;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      held[lane] = model[lane][register];
      if (!mask[lane]) continue;
      lowest = lane;
      if (!known[lane][register] || held[lane] == {16'd0, value})
        fail($sformatf("register %0d of lane %0d cannot show a MOVI of %h", register, lane, value));
    end
    movi = {OP_MOVI, register, 8'd0, value, mask};

    @(posedge clk_core);
    #0.01;
    first = core_cycle + 2;
    start = $realtime - 0.01 + core_period;
    mem_edge = mem_edge_next;

    // a reset near an edge moves towards the middle of the period to stay between edges -1 and 0
    assert_at = start + offset;
    while (near_edge_at(assert_at, start, mem_edge)) assert_at += offset < core_period / 2.0 ? 0.011 : -0.011;
    release_at = start + 4.25 * core_period;
    while (near_edge_at(release_at, start, mem_edge)) release_at += 0.011;

    script_word.push_back(movi);
    script_cycle.push_back(first);
    withdraw_cycle = first + withdraw_edge;
    withdraw_valid = replace;
    withdraw_word = replace ? {OP_READ, 8'd0, register, 16'(lowest), {LANES{1'b1}}} : movi;

    link_deadline = 1.0e9;
    #(assert_at - $realtime);
    if (core_cycle != first - 1 || !cmd_valid || cmd_word != movi || !cmd_ready)
      fail($sformatf("the MOVI to register %0d was not on offer to an idle port when the reset asserted", register));
    rst_core_n = 1'b0;
    #(release_at - $realtime);
    if (cmd_valid && cmd_word == movi)
      fail($sformatf("the MOVI to register %0d was still on offer at the release", register));
    rst_core_n = 1'b1;
    withdraw_cycle = -1;
    link_released = $realtime;
    link_deadline = link_released + link_recovery_time();

    while ($realtime < link_deadline) @(posedge clk_core);
    settle(0);

    // read back every lane of the mask
    wrong = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane]) continue;
      issue(command(OP_READ, 8'd0, register, 16'(lane)), 0);
      if (answer_data !== held[lane]) wrong = {wrong, $sformatf(" lane %0d %h for %h", lane, answer_data, held[lane])};
    end
    how = replace ? "replaced by a READ" : "withdrawn";
    if (wrong != "")
      fail($sformatf("MOVI of %h to register %0d mask %b, core reset at +%0.3f ns, %s after edge %0d, read back%s",
                     value, register, mask, assert_at - start, how, withdraw_edge, wrong));
  endtask

  task automatic offer_test();
    bit used [256];
    logic [7:0] register;
    logic [15:0] value;
    logic [LANES-1:0] mask;
    realtime offset;

    // loads fail until the link is back from the resets at start-up, and would leave registers unknown
    #1;
    wait (rst_core_n && rst_mem_n);
    #(link_recovery_time());
    fill_registers();

    for (int step = 0; step < 16; step++) begin
      offset = 0.003 + (core_period - 0.006) * step / 15.0;
      for (int withdraw_edge = 0; withdraw_edge < 3; withdraw_edge++) begin
        for (int replace = 0; replace < 2; replace++) begin
          do register = random32(STREAM_DIRECTED); while (used[register]);
          used[register] = 1'b1;
          do mask = random32(STREAM_DIRECTED); while (mask == '0);
          value = random32(STREAM_DIRECTED);
          for (int lane = 0; lane < LANES; lane++)
            if (mask[lane] && model[lane][register] == {16'd0, value}) value = ~value;
          offer_trial(offset, withdraw_edge, replace[0], register, value, mask);
        end
      end
    end
    settle(10);
    check_drained();
  endtask

  initial begin
    real fast_ratios [5], ratios [7];
    fast_ratios = '{20.0, 16.0, 12.0, 10.0, 8.0};
    ratios = '{20.0, 10.0, 4.0, 1.7, 1.0, 0.6, 0.27};
    wait (directed);
    if (test == "reset_overlap") begin
      #(core_period * 8);
      fill_registers();

      // fine sweep, fast memory clock
      for (int ratio = 0; ratio < 5; ratio++) begin
        for (int step = 0; step < 57; step++) begin
          mem_base = core_period / fast_ratios[ratio];
          mem_period = mem_base;
          overlap_episode(1'b1, core_period * (2.0 + 0.0301 * step), step % 3);
        end
      end

      // coarse sweep, either order
      for (int order = 0; order < 2; order++) begin
        for (int ratio = 0; ratio < 7; ratio++) begin
          for (int step = 0; step < 10; step++) begin
            mem_base = core_period / ratios[ratio];
            mem_period = mem_base;
            overlap_episode(order == 0, (core_period > mem_period ? core_period : mem_period) * (0.3 + 1.63 * step),
                            random_range(STREAM_DIRECTED, 2, 0));
          end
        end
      end
      directed_done = 1'b1;
    end
    if (test == "link_down") begin
      link_down_test();
      directed_done = 1'b1;
    end
    if (test == "offer_reset") begin
      offer_test();
      directed_done = 1'b1;
    end
  end

  // end of run
  initial begin
    errors = 0;
    cmd_valid = 1'b0;
    cmd_word = '0;
    rsp_ready = 1'b0;
    mem_req_ready = 1'b0;
    mem_load_valid = 1'b0;
    mem_load_data = '0;
    link_unsure = 1'b1;
    link_deadline = 1.0e9;
    wait ((directed ? directed_done : completed >= commands_target) || errors > 10 || $realtime > 5.0e6);
    core_resets = 1'b0;
    mem_resets = 1'b0;

    // a core reset still under way forces one more command, which must be answered before the drain
    wait ((rst_core_n && rst_mem_n) || $realtime > 5.1e6);
    wait ((!pending && !cmd_valid) || $realtime > 5.1e6);
    #(400 * (core_period + mem_base));
    while (store_head != store_tail) begin
      if (!store_lost_ok[store_head]) fail($sformatf("store to %h never reached memory",
                                                       store_address[store_head]));
      store_head = (store_head + 1) % QUEUE;
    end
    if (directed && !directed_done) fail("directed test did not finish");
    if (!directed && completed < commands_target) fail($sformatf("only %0d of %0d commands answered", completed,
                                                                 commands_target));
    if (memory_ok == 0) fail("no memory command succeeded");
    $display("commands %0d, memory ok %0d failed %0d, core resets %0d, memory resets %0d", completed,
             memory_ok, memory_failed, core_reset_count, mem_reset_count);
    if (DROP_LANE >= 0)
      $display("drop lane %0d: %0d multiply-adds saturated high, %0d low", DROP_LANE, saturated_high, saturated_low);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
