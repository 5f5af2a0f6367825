`timescale 1ns / 1ps

module lsu_driver #(
  parameter int LANES = 8,
  parameter int DATA_WIDTH = 64,
  parameter int LOAD_DEPTH = 32,
  parameter int STORE_DEPTH = 16,
  parameter int TAGS = 16,
  localparam int OFFSET_BITS = $clog2(DATA_WIDTH / 8),
  localparam int WORD_BITS = 32 - OFFSET_BITS,
  localparam int WORD_BYTES = DATA_WIDTH / 8,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  output logic                  clk_vu,
  output logic                  rst_vu_n,
  output logic                  clk_mem,
  output logic                  rst_mem_n,

  output logic                  vu_req_valid,
  input  logic                  vu_req_ready,
  output logic                  vu_req_write,
  output logic                  vu_req_indexed,
  output logic [31:0]           vu_req_addr,
  output logic [31:0]           vu_req_stride,
  output logic [32*LANES-1:0]   vu_req_index,
  output logic [LANES-1:0]      vu_req_mask,
  output logic [32*LANES-1:0]   vu_req_data,
  input  logic                  vu_load_valid,
  output logic                  vu_load_ready,
  input  logic [32*LANES-1:0]   vu_load_data,
  input  logic [LANES-1:0]      vu_load_fault,
  input  logic                  vu_store_fault,

  input  logic                  mem_req_valid,
  output logic                  mem_req_ready,
  input  logic                  mem_req_write,
  input  logic [WORD_BITS-1:0]  mem_req_addr,
  input  logic [WORD_BYTES-1:0] mem_req_mask,
  input  logic [DATA_WIDTH-1:0] mem_req_data,
  input  logic [TAG_BITS-1:0]   mem_req_tag,
  output logic                  mem_rsp_valid,
  input  logic                  mem_rsp_ready,
  output logic [TAG_BITS-1:0]   mem_rsp_tag,
  output logic [DATA_WIDTH-1:0] mem_rsp_data,
  input  logic                  mem_rsp_error
);

  localparam int MAX_REQUESTS = 16384;
  localparam int MAX_ELEMENTS = MAX_REQUESTS * LANES;
  localparam int PROBE_ROWS = TAGS / LANES + 1;

  localparam int OFFERED = 0;
  localparam int TAKEN = 1;
  localparam int WITHDRAWN = 2;
  localparam int ABORTED = 3;

  localparam int NOT_ACCESSED = 0;
  localparam int STORE_PENDING = 1;
  localparam int STORE_DOUBTFUL = 2;
  localparam int STORE_WRITTEN = 3;
  localparam int STORE_SKIPPED = 4;
  localparam int LOAD_UNSENT = 5;
  localparam int LOAD_SENT = 6;
  localparam int LOAD_PASSED = 7;

  localparam int CASE_NONE = 0;
  localparam int CASE_SAME_WORD = 1;
  localparam int CASE_FULL = 2;
  localparam int CASE_PARTIAL = 3;
  localparam int CASE_TWO_STORES = 4;

  localparam int DIRECT_NONE = 0;
  localparam int DIRECT_EDGE_STORE = 1;
  localparam int DIRECT_WINDOW_STORE = 2;
  localparam int DIRECT_LATE_STORE = 3;
  localparam int DIRECT_LOAD = 4;
  localparam int DIRECT_HOLD_STORES = 5;
  localparam int DIRECT_WAIT_LOAD = 6;
  localparam int DIRECT_REUSE_LOAD = 7;
  localparam int DIRECT_EMPTY_LOAD = 8;
  localparam int DIRECT_FILL_STORES = 9;

  localparam int REUSE_MASKED = 0;
  localparam int REUSE_CROSSING = 1;
  localparam int REUSE_FULL = 2;

  // run settings
  string test;
  int seed, requests_target;
  real vu_period, mem_base, mem_period;
  bit drift, heavy_stalls;
  int store_percent, narrow_percent, crossing_percent, withdraw_percent;
  bit vu_resets_on, mem_resets_on, inject_idle, traffic_on, directed_done;

  int errors;
  longint vu_cycle, mem_cycle;
  realtime last_progress;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // xorshift, so that the seed alone fixes every run
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int high, input int low);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(99, 0) < percent;
  endfunction

  // requests in the vector unit's order, each as offered on the port
  logic req_write [MAX_REQUESTS];
  logic req_indexed [MAX_REQUESTS];
  logic [31:0] req_addr [MAX_REQUESTS];
  logic [31:0] req_stride [MAX_REQUESTS];
  logic [32*LANES-1:0] req_index [MAX_REQUESTS];
  logic [LANES-1:0] req_mask [MAX_REQUESTS];
  logic [32*LANES-1:0] req_data [MAX_REQUESTS];
  int req_state [MAX_REQUESTS];
  realtime req_offer_time [MAX_REQUESTS];
  realtime req_taken_time [MAX_REQUESTS];
  int request_count;

  // one element per lane, numbered request * LANES + lane
  logic [31:0] element_address [MAX_ELEMENTS];
  int element_status [MAX_ELEMENTS];
  bit element_crossing [MAX_ELEMENTS];
  bit allow_fault [MAX_ELEMENTS];
  bit must_fault [MAX_ELEMENTS];
  realtime write_time [MAX_ELEMENTS];
  realtime load_time [MAX_ELEMENTS];
  int previous_writer [MAX_ELEMENTS][4];
  int forward_case [MAX_ELEMENTS];
  int forward_store [MAX_ELEMENTS];

  int newest_writer [int unsigned];
  int store_order [$];
  int load_order [$];
  int store_scan, load_scan;
  int row_queue [$];

  // memory as it stands, with the element that last wrote each byte
  logic [7:0] memory_byte [int unsigned];
  int memory_version [int unsigned];

  function automatic logic [7:0] initial_byte(input int unsigned address);
    logic [31:0] hash;
    hash = address * 32'h9e37_79b1;
    return hash[31:24] ^ hash[7:0];
  endfunction

  function automatic logic [7:0] read_byte(input int unsigned address);
    return memory_byte.exists(address) ? memory_byte[address] : initial_byte(address);
  endfunction

  function automatic int read_version(input int unsigned address);
    return memory_version.exists(address) ? memory_version[address] : -1;
  endfunction

  function automatic logic [WORD_BITS-1:0] word_of(input logic [31:0] address);
    return address[31:OFFSET_BITS];
  endfunction

  function automatic logic [WORD_BYTES-1:0] mask_of(input logic [31:0] address);
    return WORD_BYTES'(4'hf) << address[OFFSET_BITS-1:0];
  endfunction

  function automatic logic [7:0] element_byte(input int element, input int j);
    return req_data[element / LANES][32 * (element % LANES) + 8 * j +: 8];
  endfunction

  // youngest older store to this byte, or -1 for the memory's first contents
  function automatic int writer_of(input int load, input int unsigned address);
    int writer;
    writer = newest_writer.exists(address) ? newest_writer[address] : -1;
    while (writer >= load) writer = previous_writer[writer][address - element_address[writer]];
    return writer;
  endfunction

  function automatic bit expected_byte(input int load, input int unsigned address, output logic [7:0] value);
    int writer;
    writer = writer_of(load, address);
    if (writer < 0) begin
      value = initial_byte(address);
      return 1'b1;
    end
    value = element_byte(writer, int'(address - element_address[writer]));
    return element_status[writer] == STORE_PENDING || element_status[writer] == STORE_WRITTEN;
  endfunction

  function automatic bit overlapping(input logic [31:0] first, input logic [31:0] second);
    return word_of(first) == word_of(second) && (mask_of(first) & mask_of(second)) != 0;
  endfunction

  // forwarding case of a load lane, from the stores not yet written when its request is offered
  function automatic void classify(input int load);
    logic [WORD_BYTES-1:0] covered;
    int youngest;
    bit same_word;
    covered = '0;
    youngest = -1;
    same_word = 1'b0;
    for (int k = store_scan; k < store_order.size(); k++) begin
      int store;
      store = store_order[k];
      if (element_status[store] != STORE_PENDING && element_status[store] != STORE_DOUBTFUL) continue;
      if (word_of(element_address[store]) != word_of(element_address[load])) continue;
      same_word = 1'b1;
      if (!overlapping(element_address[store], element_address[load])) continue;
      youngest = store;
      covered |= mask_of(element_address[store]);
    end
    forward_store[load] = youngest;
    if (youngest < 0) forward_case[load] = same_word ? CASE_SAME_WORD : CASE_NONE;
    else if (element_address[youngest] == element_address[load]) forward_case[load] = CASE_FULL;
    else if ((covered & mask_of(element_address[load])) == mask_of(element_address[load]))
      forward_case[load] = CASE_TWO_STORES;
    else forward_case[load] = CASE_PARTIAL;
  endfunction

  // memory's view of the tags
  bit owed [TAGS];
  int owed_element [TAGS];
  logic [DATA_WIDTH-1:0] owed_data [TAGS];
  longint owed_due [TAGS];
  int owed_count, max_owed;
  bit response_fake, response_burst, error_expected, mem_hold, mem_once, response_hold;
  realtime take_time;
  int mem_edges_after_reset, seen_mem_resets, idle_taken, loads_at_memory, stores_at_memory;
  int probe_loads, stream_elements;
  longint stream_start, mem_stall_until;
  bit request_held;
  logic [1+WORD_BITS+WORD_BYTES+DATA_WIDTH+TAG_BITS-1:0] request_payload;

  // resets
  int vu_resets, mem_resets, vu_pulses, mem_pulses, withdrawals;
  bit stuck;
  realtime doubt_until, store_doubt_until, mem_reset_time;
  bit offering;
  int offered;

  // directed requests of mem_reset_store
  int directed, window_traces, second_store;
  int directed_request [10];
  int edge_stores [$];
  int window_stores [$];
  int late_stores [$];
  realtime directed_not_before, mem_rise_time, mem_fall_time;
  bit random_paused;

  // requests of wait_reuse and wait_powerup
  logic [31:0] reuse_word;
  int reuse_lane, reuse_variant, held_lane, fill_count;

  // requests dropped by rst_vu_n
  int stale_limit, draining_limit, vu_reset_mem_edges;
  bit stale_held;
  realtime vu_reset_time;
  longint vu_reset_mem_cycle;

  function automatic bit stale(input int element);
    return element / LANES < stale_limit && !stale_held;
  endfunction

  always @(posedge clk_mem) mem_rise_time = $realtime;
  always @(negedge clk_mem) mem_fall_time = $realtime;

  function automatic void doubt_unwritten_stores();
    for (int k = store_scan; k < store_order.size(); k++)
      if (element_status[store_order[k]] == STORE_PENDING) element_status[store_order[k]] = STORE_DOUBTFUL;
  endfunction

  // address choice
  logic [31:0] narrow_base, stream_address, pattern_word;
  int pattern_step;

  function automatic logic [31:0] pick_address(input bit narrow, input bit crossing);
    logic [31:0] word;
    int offset;
    if (narrow) word = 32'(narrow_base[31:OFFSET_BITS]) + 32'(random_range(7, 0));
    else if (chance(3)) word = 32'(WORD_BITS'(-random_range(64, 1)));
    else word = random32() & 32'h00ff_ffff;
    offset = crossing ? random_range(WORD_BYTES - 1, 0) : random_range(WORD_BYTES - 4, 0);
    return (word << OFFSET_BITS) | 32'(offset);
  endfunction

  function automatic int new_request();
    int r;
    if (request_count >= MAX_REQUESTS) begin
      fail("the table of requests is full");
      $display("BENCH FAIL");
      $finish;
    end
    r = request_count++;
    req_state[r] = OFFERED;
    req_offer_time[r] = $realtime;
    req_indexed[r] = 1'b0;
    req_stride[r] = 32'd4;
    req_index[r] = '0;
    req_mask[r] = {LANES{1'b1}};
    for (int lane = 0; lane < LANES; lane++) req_data[r][32*lane +: 32] = random32();
    return r;
  endfunction

  function automatic void set_strided(input int r, input logic [31:0] base, input logic [31:0] stride);
    req_indexed[r] = 1'b0;
    req_addr[r] = base;
    req_stride[r] = stride;
    for (int lane = 0; lane < LANES; lane++) element_address[r * LANES + lane] = base + 32'(lane) * stride;
  endfunction

  function automatic void set_lane(input int r, input int lane, input logic [31:0] address);
    req_index[r][32*lane +: 32] = address - req_addr[r];
    element_address[r * LANES + lane] = address;
  endfunction

  function automatic void random_addresses(input int r);
    bit narrow, crossing;
    logic [31:0] base;
    narrow = chance(narrow_percent);
    crossing = chance(crossing_percent);
    if (chance(30)) begin
      req_indexed[r] = 1'b1;
      req_addr[r] = pick_address(narrow, crossing);
      for (int lane = 0; lane < LANES; lane++) set_lane(r, lane, pick_address(narrow, crossing));
    end else if (crossing) begin
      set_strided(r, pick_address(narrow, 1'b1), 32'(random_range(16, -16)));
    end else begin
      base = pick_address(narrow, 1'b0);
      case (random_range(3, 0))
        0: set_strided(r, base, 32'd0);
        1: set_strided(r, base, 32'(random_range(narrow ? 1 : 64, narrow ? -1 : -64) * WORD_BYTES));
        default: begin
          base[OFFSET_BITS-1:0] = chance(50) ? '0 : OFFSET_BITS'(4);
          set_strided(r, base, 32'd4);
        end
      endcase
    end
    if (chance(25)) req_mask[r] = LANES'(random32());
  endfunction

  function automatic void pattern_addresses(input int r);
    logic [31:0] first;
    first = pattern_word << OFFSET_BITS;
    case (pattern_step)
      0: set_strided(r, first, 32'd4);
      1, 3, 4, 5: set_strided(r, first + 32'(4 * WORD_BYTES), 32'd4);
      2: begin
        req_indexed[r] = 1'b1;
        req_addr[r] = first + 32'(4 * WORD_BYTES);
        set_lane(r, 0, first + 32'(512 * WORD_BYTES));
        for (int lane = 1; lane < LANES; lane++) set_lane(r, lane, first + 32'(4 * WORD_BYTES + 4 * lane));
      end
      6: set_strided(r, first + 32'(8 * WORD_BYTES), 32'd4);
      default: set_strided(r, first + 32'(8 * WORD_BYTES + 2), 32'(WORD_BYTES));
    endcase
    req_write[r] = pattern_step <= 1 || pattern_step == 6;
  endfunction

  function automatic void directed_addresses(input int r);
    int first;
    case (directed)
      DIRECT_EDGE_STORE: begin
        // lane 7 alone, so that G takes the request in the cycle in which it handles the only store lane
        req_write[r] = 1'b1;
        set_strided(r, pick_address(1'b0, 1'b0), 32'd0);
        req_mask[r] = LANES'(1) << (LANES - 1);
        edge_stores.push_back(r * LANES + LANES - 1);
      end
      DIRECT_WINDOW_STORE, DIRECT_LATE_STORE: begin
        req_write[r] = 1'b1;
        set_strided(r, pick_address(1'b0, 1'b0), 32'd0);
        req_mask[r] = LANES'(1);
        second_store = r * LANES;
        if (directed == DIRECT_WINDOW_STORE) window_stores.push_back(second_store);
        else late_stores.push_back(second_store);
      end
      DIRECT_HOLD_STORES, DIRECT_FILL_STORES: begin
        int count;
        count = directed == DIRECT_FILL_STORES ? fill_count : held_lane + 1 + int'(reuse_variant == REUSE_FULL);
        req_write[r] = 1'b1;
        set_strided(r, (directed == DIRECT_FILL_STORES ? reuse_word + 32'd16 : reuse_word) << OFFSET_BITS,
                    32'(WORD_BYTES));
        req_mask[r] = LANES'((1 << count) - 1);
      end
      DIRECT_WAIT_LOAD, DIRECT_REUSE_LOAD, DIRECT_EMPTY_LOAD: begin
        req_write[r] = 1'b0;
        req_indexed[r] = 1'b1;
        req_addr[r] = (reuse_word + 32'd32) << OFFSET_BITS;
        for (int lane = 0; lane < LANES; lane++) set_lane(r, lane, (reuse_word + 32'(32 + lane)) << OFFSET_BITS);
        req_mask[r] = '0;
        if (directed == DIRECT_WAIT_LOAD) begin
          set_lane(r, reuse_lane, ((reuse_word + 32'(held_lane)) << OFFSET_BITS) + 32'd2);
          req_mask[r][reuse_lane] = 1'b1;
        end else if (directed == DIRECT_REUSE_LOAD) begin
          case (reuse_variant)
            REUSE_MASKED: set_lane(r, reuse_lane, (reuse_word + 32'd48) << OFFSET_BITS);
            REUSE_CROSSING: set_lane(r, reuse_lane, ((reuse_word + 32'd49) << OFFSET_BITS) + 32'(WORD_BYTES - 2));
            default: set_lane(r, reuse_lane, (reuse_word + 32'(held_lane + 1)) << OFFSET_BITS);
          endcase
          req_mask[r][reuse_lane] = reuse_variant != REUSE_MASKED;
        end
      end
      default: begin
        first = directed_request[DIRECT_EDGE_STORE] * LANES + LANES - 1;
        req_write[r] = 1'b0;
        req_indexed[r] = 1'b1;
        req_addr[r] = element_address[first];
        for (int lane = 0; lane < LANES; lane++) set_lane(r, lane, element_address[lane == 1 ? second_store : first]);
        req_mask[r] = LANES'(3);
      end
    endcase
    directed_request[directed] = r;
  endfunction

  // append the request to the reference as soon as it is offered, because its first lanes can reach the memory
  // before the transfer
  function automatic void add_elements(input int r);
    bit doubtful, store_doubtful;
    doubtful = $realtime < doubt_until;
    store_doubtful = $realtime < store_doubt_until;
    for (int lane = 0; lane < LANES; lane++) begin
      int element;
      element = r * LANES + lane;
      element_crossing[element] = element_address[element][OFFSET_BITS-1:0] > OFFSET_BITS'(WORD_BYTES - 4);
      element_status[element] = NOT_ACCESSED;
      allow_fault[element] = doubtful;
      must_fault[element] = 1'b0;
      forward_case[element] = CASE_NONE;
      if (!req_mask[r][lane] || element_crossing[element]) continue;
      if (req_write[r]) begin
        element_status[element] = store_doubtful ? STORE_DOUBTFUL : STORE_PENDING;
        for (int j = 0; j < 4; j++) begin
          int unsigned address;
          address = element_address[element] + 32'(j);
          previous_writer[element][j] = newest_writer.exists(address) ? newest_writer[address] : -1;
          newest_writer[address] = element;
        end
        store_order.push_back(element);
      end else begin
        element_status[element] = LOAD_UNSENT;
        classify(element);
        load_order.push_back(element);
      end
    end
  endfunction

  int probe_rows;
  bit probe_active;

  function automatic int next_request();
    int r;
    r = new_request();
    if (probe_rows > 0) begin
      probe_rows--;
      req_write[r] = 1'b0;
      set_strided(r, stream_address, 32'd4);
      stream_address += 32'(4 * LANES);
    end else if (directed != DIRECT_NONE) begin
      directed_addresses(r);
      directed = DIRECT_NONE;
    end else if (test == "stream") begin
      req_write[r] = 1'b0;
      set_strided(r, stream_address, 32'd4);
      stream_address += 32'(4 * LANES);
    end else if (test == "done_rows") begin
      if (pattern_step == 0) mem_stall_until = mem_cycle + 150;
      pattern_addresses(r);
      pattern_step = (pattern_step + 1) % 8;
      if (pattern_step == 0) pattern_word += 32'd1024;
    end else begin
      req_write[r] = chance(store_percent);
      random_addresses(r);
    end
    add_elements(r);
    return r;
  endfunction

  // vector-unit side
  int rows_delivered, store_faults_seen, vu_edges_after_reset;
  int load_waits, store_waits, held_cycles;
  bit vu_hold;

  function automatic void check_row(input int r);
    logic [7:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      int element;
      element = r * LANES + lane;
      if (!req_mask[r][lane]) begin
        if (vu_load_fault[lane] && !element_crossing[element])
          fail($sformatf("request %0d lane %0d is masked off but faulted", r, lane));
        continue;
      end
      if (element_crossing[element]) begin
        if (!vu_load_fault[lane]) fail($sformatf("request %0d lane %0d crosses a word but did not fault", r, lane));
        continue;
      end
      if (vu_load_fault[lane]) begin
        if (!allow_fault[element]) fail($sformatf("request %0d lane %0d faulted with no reset", r, lane));
        continue;
      end
      if (must_fault[element])
        fail($sformatf("request %0d lane %0d was at the memory when rst_mem_n asserted but returned data", r, lane));
      for (int j = 0; j < 4; j++)
        if (expected_byte(element, element_address[element] + 32'(j), value) &&
            vu_load_data[32*lane + 8*j +: 8] !== value)
          fail($sformatf("request %0d lane %0d byte %0d at %h returned %h, expected %h (writer %0d)", r, lane, j,
                         element_address[element] + 32'(j), vu_load_data[32*lane + 8*j +: 8], value,
                         writer_of(element, element_address[element] + 32'(j))));
    end
  endfunction

  always @(negedge rst_vu_n) begin
    vu_resets++;
    vu_reset_time = $realtime;
    draining_limit = request_count;
    vu_reset_mem_edges = 0;
    vu_reset_mem_cycle = mem_cycle;
    doubt_unwritten_stores();
    if (offering) req_state[offered] = ABORTED;
    offering = 1'b0;
    row_queue.delete();
  end

  always @(posedge clk_vu) begin
    bit first_edge;
    vu_cycle++;

    // ports while in reset and just after
    // skip the first edge at power-up, because a flop reset by another flop that starts at zero is cleared only there
    first_edge = test == "wait_powerup" && vu_cycle == 1;
    if (!rst_vu_n) begin
      if (vu_req_ready && !first_edge) fail("vu_req_ready high while rst_vu_n is asserted");
      if (vu_load_valid && !first_edge) fail("vu_load_valid high while rst_vu_n is asserted");
      vu_edges_after_reset = 0;
    end else begin
      if (vu_edges_after_reset < 3 && vu_req_ready)
        fail($sformatf("vu_req_ready high at edge %0d after rst_vu_n ended", vu_edges_after_reset + 1));
      vu_edges_after_reset++;
    end

    // transfers
    if (rst_vu_n && vu_req_valid && vu_req_ready) begin
      last_progress = $realtime;
      if (!offering) fail("request taken that the bench did not offer");
      else begin
        if (offered == directed_request[DIRECT_EDGE_STORE] && $realtime - mem_reset_time < vu_period)
          window_traces++;
        req_state[offered] = TAKEN;
        req_taken_time[offered] = $realtime;
        if (!req_write[offered]) row_queue.push_back(offered);
        offering = 1'b0;
      end
    end
    if (rst_vu_n && vu_load_valid && vu_load_ready) begin
      last_progress = $realtime;
      if (row_queue.size() == 0) fail("load row delivered with no load request outstanding");
      else check_row(row_queue.pop_front());
      rows_delivered++;
    end
    if (rst_vu_n && vu_store_fault) store_faults_seen++;

    // waits that show a full queue
    if (offering && rst_vu_n && !vu_req_ready) begin
      held_cycles++;
      if (held_cycles == 40) begin
        if (req_write[offered]) store_waits++;
        else load_waits++;
      end
    end else held_cycles = 0;

    // next request, always on offer while rst_vu_n is asserted so that it is there in the first cycle after
    if (!rst_vu_n) begin
      if (!offering && (!random_paused || directed != DIRECT_NONE)) begin
        offered = next_request();
        offering = 1'b1;
      end
    end else if (offering && traffic_on && chance(withdraw_percent)) begin
      req_state[offered] = WITHDRAWN;
      offering = 1'b0;
      withdrawals++;
      for (int lane = 0; lane < LANES; lane++)
        if (element_status[offered * LANES + lane] == STORE_PENDING)
          element_status[offered * LANES + lane] = STORE_DOUBTFUL;
    end else if (!offering && directed != DIRECT_NONE && $realtime >= directed_not_before) begin
      offered = next_request();
      offering = 1'b1;
    end else if (!offering && !random_paused &&
                 (probe_rows > 0 || (traffic_on && request_count < MAX_REQUESTS - PROBE_ROWS - 8 &&
                                                  chance(test == "stream" ? 100 : heavy_stalls ? 30 : 70)))) begin
      offered = next_request();
      offering = 1'b1;
    end
    vu_req_valid <= offering;
    if (offering) begin
      vu_req_write <= req_write[offered];
      vu_req_indexed <= req_indexed[offered];
      vu_req_addr <= req_addr[offered];
      vu_req_stride <= req_stride[offered];
      vu_req_index <= req_index[offered];
      vu_req_mask <= req_mask[offered];
      vu_req_data <= req_data[offered];
    end
    if (test == "stream" || test == "done_rows" || probe_active) vu_load_ready <= 1'b1;
    else vu_load_ready <= !vu_hold && chance(heavy_stalls ? 25 : 80);

    if ($realtime - last_progress > 4000.0 * (vu_period + 2.2 * mem_base) && !probe_active &&
        (offering || row_queue.size() != 0 || owed_count != 0)) begin
      fail($sformatf("watchdog: nothing moved for %0.0f ns (request offered %0b, rows owed %0d, loads at memory %0d)",
                     $realtime - last_progress, offering, row_queue.size(), owed_count));
      stuck = 1'b1;
      last_progress = $realtime;
    end
  end

  // memory side

  function automatic logic [DATA_WIDTH-1:0] read_word(input logic [WORD_BITS-1:0] word);
    logic [DATA_WIDTH-1:0] data;
    for (int j = 0; j < WORD_BYTES; j++) data[8*j +: 8] = read_byte({word, OFFSET_BITS'(j)});
    return data;
  endfunction

  function automatic bit store_matches(input int element);
    int offset;
    if (word_of(element_address[element]) != mem_req_addr || mask_of(element_address[element]) != mem_req_mask)
      return 1'b0;
    offset = int'(element_address[element][OFFSET_BITS-1:0]);
    for (int j = 0; j < 4; j++)
      if (mem_req_data[8 * (offset + j) +: 8] !== element_byte(element, j)) return 1'b0;
    return 1'b1;
  endfunction

  // stores written twice or dropped by rst_vu_n
  function automatic string known_store();
    foreach (store_order[k]) begin
      int element;
      element = store_order[k];
      if (!store_matches(element)) continue;
      if (element_status[element] == STORE_WRITTEN)
        return $sformatf("store of request %0d lane %0d to %h reached the memory a second time", element / LANES,
                         element % LANES, element_address[element]);
      if (stale(element))
        return $sformatf("store of request %0d lane %0d to %h, offered before rst_vu_n asserted at %0.3f ns, reached the memory %0d clk_mem cycles after it",
                         element / LANES, element % LANES, element_address[element], vu_reset_time,
                         mem_cycle - vu_reset_mem_cycle);
    end
    return "";
  endfunction

  // stores reach the memory in order, so a doubtful store passed over is lost for good
  function automatic void take_store();
    int found;
    found = -1;
    for (int k = store_scan; k < store_order.size(); k++) begin
      int element;
      element = store_order[k];
      if (element_status[element] == STORE_WRITTEN || element_status[element] == STORE_SKIPPED) continue;
      if (stale(element)) continue;
      if (store_matches(element)) begin
        found = element;
        break;
      end
      if (element_status[element] == STORE_PENDING) begin
        string known;
        known = known_store();
        if (known != "") fail(known);
        else fail($sformatf("store to word %h mask %b data %h is out of order, request %0d lane %0d to %h is older",
                            mem_req_addr, mem_req_mask, mem_req_data, element / LANES, element % LANES,
                            element_address[element]));
        break;
      end
    end
    if (found < 0) begin
      string known;
      known = known_store();
      if (errors == 0) fail(known != "" ? known : $sformatf("unexpected store to word %h mask %b", mem_req_addr,
                                                           mem_req_mask));
    end else begin
      for (int k = store_scan; k < store_order.size() && store_order[k] != found; k++)
        if (element_status[store_order[k]] == STORE_DOUBTFUL) element_status[store_order[k]] = STORE_SKIPPED;
      element_status[found] = STORE_WRITTEN;
      write_time[found] = $realtime;
    end
    while (store_scan < store_order.size() && (element_status[store_order[store_scan]] == STORE_WRITTEN ||
                                               element_status[store_order[store_scan]] == STORE_SKIPPED))
      store_scan++;
    for (int j = 0; j < WORD_BYTES; j++)
      if (mem_req_mask[j]) begin
        memory_byte[{mem_req_addr, OFFSET_BITS'(j)}] = mem_req_data[8*j +: 8];
        memory_version[{mem_req_addr, OFFSET_BITS'(j)}] = found;
      end
  endfunction

  // every byte the load reads must have been written last by the store that the vector unit's order puts there
  function automatic bit versions_match(input int load);
    for (int j = 0; j < 4; j++) begin
      int unsigned address;
      int writer;
      address = element_address[load] + 32'(j);
      writer = writer_of(load, address);
      if (writer >= 0 && element_status[writer] != STORE_PENDING && element_status[writer] != STORE_WRITTEN) continue;
      if (read_version(address) != writer) return 1'b0;
    end
    return 1'b1;
  endfunction

  // loads leave the load queue in order, so the memory's next load is the oldest unsent load that fits
  function automatic int take_load();
    int found;
    found = -1;
    for (int k = load_scan; k < load_order.size(); k++) begin
      int element;
      element = load_order[k];
      if (element_status[element] != LOAD_UNSENT || stale(element)) continue;
      if (word_of(element_address[element]) == mem_req_addr && mask_of(element_address[element]) == mem_req_mask &&
          versions_match(element)) begin
        found = element;
        break;
      end
    end
    if (found < 0) begin
      for (int k = load_scan; k < load_order.size(); k++) begin
        int element;
        element = load_order[k];
        if (element_status[element] == LOAD_UNSENT && stale(element) &&
            word_of(element_address[element]) == mem_req_addr && mask_of(element_address[element]) == mem_req_mask) begin
          fail($sformatf("load of request %0d lane %0d to %h, offered before rst_vu_n asserted at %0.3f ns, reached the memory %0d clk_mem cycles after it",
                         element / LANES, element % LANES, element_address[element], vu_reset_time,
                         mem_cycle - vu_reset_mem_cycle));
          return -1;
        end
      end
      for (int k = load_scan; k < load_order.size(); k++) begin
        int element;
        element = load_order[k];
        if (element_status[element] == LOAD_UNSENT && !stale(element) &&
            word_of(element_address[element]) == mem_req_addr && mask_of(element_address[element]) == mem_req_mask)
          for (int j = 0; j < 4; j++) begin
            int writer;
            writer = writer_of(element, element_address[element] + 32'(j));
            if (writer >= 0 && element_status[writer] == STORE_PENDING) begin
              fail($sformatf("load of request %0d lane %0d to %h reached the memory ahead of the older store of request %0d lane %0d to its bytes",
                             element / LANES, element % LANES, element_address[element], writer / LANES,
                             writer % LANES));
              return -1;
            end
          end
      end
      for (int k = load_order.size() - 1; k >= 0 && load_order.size() - k <= 4096; k--) begin
        int element;
        element = load_order[k];
        if (element_status[element] == LOAD_SENT && word_of(element_address[element]) == mem_req_addr &&
            mask_of(element_address[element]) == mem_req_mask) begin
          fail($sformatf("load of word %h mask %b fits no load still owed, and repeats that of request %0d lane %0d, which the memory took at %0.3f ns",
                         mem_req_addr, mem_req_mask, element / LANES, element % LANES, load_time[element]));
          return -1;
        end
      end
      fail($sformatf("load of word %h mask %b fits no load in the vector unit's order after the stores written",
                     mem_req_addr, mem_req_mask));
      return -1;
    end
    for (int k = load_scan; k < load_order.size() && load_order[k] != found; k++)
      if (element_status[load_order[k]] == LOAD_UNSENT) element_status[load_order[k]] = LOAD_PASSED;
    element_status[found] = LOAD_SENT;
    load_time[found] = $realtime;
    while (load_scan < load_order.size() && element_status[load_order[load_scan]] != LOAD_UNSENT) load_scan++;
    return found;
  endfunction

  always @(negedge rst_mem_n) begin
    mem_resets++;
    doubt_unwritten_stores();
    mem_reset_time = $realtime;
    doubt_until = $realtime + 6.0 * vu_period;
    // the first lane of a store offered in the next three cycles can leave the store queue before the vector-unit
    // side sees the reset, so such a store may be lost
    store_doubt_until = $realtime + 3.0 * vu_period;
    for (int r = 0; r < request_count; r++) begin
      if (req_write[r] || req_state[r] == ABORTED || req_state[r] == WITHDRAWN) continue;
      for (int lane = 0; lane < LANES; lane++) allow_fault[r * LANES + lane] = 1'b1;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!owed[tag]) continue;
      if (owed_element[tag] >= 0) begin
        bit unique_address;
        unique_address = 1'b1;
        for (int r = request_count > 64 ? request_count - 64 : 0; r < request_count; r++)
          for (int lane = 0; lane < LANES; lane++)
            if (!req_write[r] && r * LANES + lane != owed_element[tag] &&
                element_address[r * LANES + lane] == element_address[owed_element[tag]])
              unique_address = 1'b0;
        if (unique_address) must_fault[owed_element[tag]] = 1'b1;
      end
      owed[tag] = 1'b0;
    end
    owed_count = 0;
  end

  function automatic int free_tags();
    int count;
    count = 0;
    for (int tag = 0; tag < TAGS; tag++)
      if (!owed[tag] && !(mem_req_valid && !mem_req_write && mem_req_tag == TAG_BITS'(tag))) count++;
    return count;
  endfunction

  always @(posedge clk_mem) begin
    bit taken_idle, first_edge;
    mem_cycle++;

    // close the window for requests dropped by rst_vu_n at the fifth edge, because the memory side sees the reset
    // within three and stops filling its output register, whose request may still wait
    if (vu_reset_mem_edges < 5) begin
      vu_reset_mem_edges++;
      if (vu_reset_mem_edges == 5) begin
        stale_limit = draining_limit;
        stale_held = request_held;
      end
    end else if (!request_held) begin
      stale_held = 1'b0;
    end

    // ports while in reset and just after
    first_edge = test == "wait_powerup" && mem_cycle == 1;
    if (!rst_mem_n) begin
      if (mem_req_valid && !first_edge) fail("mem_req_valid high while rst_mem_n is asserted");
      if (mem_rsp_ready && !first_edge) fail("mem_rsp_ready high while rst_mem_n is asserted");
      mem_edges_after_reset = 0;
    end else begin
      if (mem_edges_after_reset < 3 && mem_rsp_ready)
        fail($sformatf("mem_rsp_ready high at edge %0d after rst_mem_n ended", mem_edges_after_reset + 1));
      mem_edges_after_reset++;
    end

    // mem_rsp_error follows exactly the responses with idle tags
    if (rst_mem_n && seen_mem_resets == mem_resets) begin
      if (mem_rsp_error && !error_expected) fail("mem_rsp_error without a response to an idle tag");
      if (!mem_rsp_error && error_expected) fail("response to an idle tag taken without mem_rsp_error");
    end
    error_expected = 1'b0;

    // an offered request stays until taken, unless rst_mem_n withdraws it
    if (request_held && rst_mem_n && seen_mem_resets == mem_resets &&
        (!mem_req_valid || request_payload !== {mem_req_write, mem_req_addr, mem_req_mask,
                                               mem_req_write ? mem_req_data : '0, mem_req_write ? '0 : mem_req_tag}))
      fail("memory request changed before it was taken");
    seen_mem_resets = mem_resets;

    // requests
    if (rst_mem_n && mem_req_valid && mem_req_ready) begin
      last_progress = $realtime;
      take_time = $realtime;
      if (stream_start > 0 && mem_cycle > stream_start && mem_cycle <= stream_start + 1000) stream_elements++;
      if (mem_req_write) begin
        stores_at_memory++;
        take_store();
      end else begin
        loads_at_memory++;
        if (probe_active) probe_loads++;
        if (owed[mem_req_tag]) fail($sformatf("load given tag %0d while its response is still owed", mem_req_tag));
        else begin
          owed[mem_req_tag] = 1'b1;
          owed_count++;
          if (owed_count > max_owed) max_owed = owed_count;
        end
        owed_element[mem_req_tag] = take_load();
        owed_data[mem_req_tag] = read_word(mem_req_addr);
        owed_due[mem_req_tag] = mem_cycle + (test == "stream" ? 4 : test == "done_rows" ? 1 :
                                             64'(random_range(heavy_stalls ? 40 : 12, 1)));
      end
    end
    request_held = rst_mem_n && mem_req_valid && !mem_req_ready;
    request_payload = {mem_req_write, mem_req_addr, mem_req_mask, mem_req_write ? mem_req_data : '0,
                       mem_req_write ? '0 : mem_req_tag};

    // responses
    taken_idle = 1'b0;
    if (rst_mem_n && mem_rsp_valid && mem_rsp_ready) begin
      last_progress = $realtime;
      if (response_fake || !owed[mem_rsp_tag]) begin
        taken_idle = 1'b1;
        idle_taken++;
        error_expected = 1'b1;
      end else begin
        owed[mem_rsp_tag] = 1'b0;
        owed_count--;
      end
      response_fake = 1'b0;
      mem_rsp_valid <= 1'b0;
    end

    // a response with an idle tag waits on the port when rst_mem_n ends; it takes the highest tag because a new
    // load takes the lowest free one
    if (!rst_mem_n) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag <= TAG_BITS'(TAGS - 1);
      mem_rsp_data <= {(DATA_WIDTH / 32){32'hdead_beef}};
      response_fake = 1'b1;
      mem_req_ready <= 1'b1;
    end else begin
      if (!(mem_rsp_valid && !(mem_rsp_ready && rst_mem_n))) begin
        int pick, count;
        pick = -1;
        count = 0;
        if (inject_idle && mem_rsp_ready && free_tags() >= 4 && chance(8)) begin
          for (int tag = 0; tag < TAGS; tag++)
            if (!owed[tag] && !(mem_req_valid && !mem_req_write && mem_req_tag == TAG_BITS'(tag))) pick = tag;
          response_fake = 1'b1;
        end else if (response_burst || (!response_hold && !probe_active && chance(heavy_stalls ? 40 : 85))) begin
          for (int tag = 0; tag < TAGS; tag++)
            if (owed[tag] && owed_due[tag] <= mem_cycle) begin
              count++;
              if (random_range(count - 1, 0) == 0) pick = tag;
            end
        end
        if (pick >= 0) begin
          mem_rsp_valid <= 1'b1;
          mem_rsp_tag <= TAG_BITS'(pick);
          mem_rsp_data <= response_fake ? DATA_WIDTH'({2{random32()}}) : owed_data[pick];
        end else begin
          mem_rsp_valid <= 1'b0;
        end
      end
      // while an idle tag is offered, no load may take it, so requests wait while few tags are free
      if (response_fake && free_tags() < 3) mem_req_ready <= 1'b0;
      else if (test == "wait_reuse" || test == "wait_powerup") begin
        mem_req_ready <= mem_once || !mem_hold;
        mem_once = 1'b0;
      end
      else if (test == "stream" || test == "second_reset" || probe_active) mem_req_ready <= 1'b1;
      else if (mem_hold || mem_cycle < mem_stall_until) mem_req_ready <= 1'b0;
      else mem_req_ready <= chance(heavy_stalls ? 30 : 75);
    end
  end

  // settings
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", vu_period)) vu_period = 5.7;
    void'($value$plusargs("vu_ns=%f", vu_period));
    if (!$value$plusargs("mem_ns=%f", mem_base)) mem_base = vu_period;
    if (!$value$plusargs("requests=%d", requests_target)) requests_target = 1000;
    drift = $test$plusargs("drift");
    heavy_stalls = $test$plusargs("stalls");
    mem_period = mem_base;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20) ^ 64'(seed);
    store_percent = 40;
    narrow_percent = 20;
    crossing_percent = 0;
    withdraw_percent = 0;
    case (test)
      "random", "full", "bad_tag", "vu_reset", "mem_reset", "mem_reset_store", "both_reset", "reset_tags", "stream",
      "done_rows", "second_reset", "wait_reuse": ;
      "wait_powerup": begin
        string variant;
        if (!$value$plusargs("variant=%s", variant)) variant = "masked";
        case (variant)
          "masked": reuse_variant = REUSE_MASKED;
          "crossing": reuse_variant = REUSE_CROSSING;
          "full": reuse_variant = REUSE_FULL;
          default: begin
            $display("unknown variant %s", variant);
            $display("BENCH FAIL");
            $finish;
          end
        endcase
      end
      "forward": begin
        narrow_percent = 100;
        store_percent = 50;
      end
      "crossing": crossing_percent = 50;
      "withdraw": withdraw_percent = 8;
      default: begin
        $display("unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if (test == "stream") requests_target = 400;
    if (test == "reset_tags") store_percent = 20;
    if (test == "second_reset" || test == "wait_reuse" || test == "wait_powerup") requests_target = MAX_REQUESTS;
    random_paused = test == "wait_reuse" || test == "wait_powerup";
    vu_resets_on = test == "vu_reset" || test == "both_reset" || test == "reset_tags";
    mem_resets_on = test == "mem_reset" || test == "mem_reset_store" || test == "both_reset";
    inject_idle = test == "bad_tag";
    narrow_base = 32'h0001_0000;
    stream_address = 32'h0100_0000;
    pattern_word = 32'h0040_0000;
    $display("test %s seed %0d clk_vu %0.3f ns clk_mem %0.3f ns%s%s", test, seed, vu_period, mem_base,
             drift ? " drifting" : "", heavy_stalls ? " stalls" : "");
  end

  // clocks
  initial begin
    clk_vu = 1'b0;
    #0.001;
    #(vu_period / 3.0);
    forever #(vu_period / 2.0) clk_vu = ~clk_vu;
  end

  initial begin
    clk_mem = 1'b0;
    #0.001;
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #1;
    while (drift) begin
      repeat (random_range(256, 32)) @(posedge clk_mem);
      mem_period = mem_base * (0.4 + 0.02 * random_range(90, 0));
    end
  end

  // resets, asserted between edges and released at a falling edge of their own clock
  // assert at 1 ps with an edge, so that flops that start at random are reset before the first clock edge
  initial begin
    rst_vu_n = 1'b1;
    #0.001;
    rst_vu_n = 1'b0;
    #(vu_period * 4.6);
    @(negedge clk_vu);
    rst_vu_n = 1'b1;
    while (vu_resets_on) begin
      #(vu_period * random_range(1500, 300) + 0.37 * random_range(9, 0));
      if (!vu_resets_on) break;
      if (test == "reset_tags") begin
        // gather owed loads, then answer one in every cycle around the reset
        response_hold = 1'b1;
        for (int k = 0; k < 400 && owed_count < 10; k++) @(posedge clk_mem);
        response_hold = 1'b0;
        for (int k = 0; k < TAGS; k++) owed_due[k] = 0;
        response_burst = 1'b1;
        repeat (random_range(4, 1)) @(posedge clk_mem);
      end else if (chance(50)) begin
        wait (owed_count != 0 || !vu_resets_on);
      end
      // never on an edge of its own clock, where the bench could not tell which came first
      @(posedge clk_vu);
      #(vu_period * 0.1 * random_range(4, 1));
      rst_vu_n = 1'b0;
      #(vu_period * 0.1 * random_range(60, 2));
      @(negedge clk_vu);
      rst_vu_n = 1'b1;
      vu_pulses++;
      if (response_burst) begin
        repeat (random_range(12, 2)) @(posedge clk_mem);
        response_burst = 1'b0;
      end
    end
  end

  initial begin
    rst_mem_n = 1'b1;
    #0.001;
    rst_mem_n = 1'b0;
    #(mem_base * 6.3);
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    while (mem_resets_on) begin
      #(vu_period * random_range(1500, 300) + 0.29 * random_range(9, 0));
      if (!mem_resets_on) break;
      if (test == "mem_reset_store") begin
        window_pulse();
        continue;
      end
      // half of them hit while stores are on their way
      if (chance(50)) wait (store_scan < store_order.size() || !mem_resets_on);
      @(posedge clk_mem);
      #(mem_period * 0.1 * random_range(4, 1));
      rst_mem_n = 1'b0;
      #(mem_period * 0.1 * random_range(60, 2));
      @(negedge clk_mem);
      rst_mem_n = 1'b1;
      mem_pulses++;
    end
  end

  // rst_mem_n asserted in the cycle in which a lone store lane is taken, then one store inside the three-cycle window
  // or at the first edge after it, then a load of both
  task automatic window_pulse();
    bit ready_seen;
    random_paused = 1'b1;

    // empty queues and FIFOs
    wait_quiet();

    // reset in the cycle that takes the store
    directed = DIRECT_EDGE_STORE;
    directed_not_before = 0;
    ready_seen = 1'b0;
    for (int k = 0; k < 20000 && !ready_seen; k++) begin
      @(negedge clk_vu);
      ready_seen = offering && directed == DIRECT_NONE && offered == directed_request[DIRECT_EDGE_STORE] &&
                   vu_req_valid && vu_req_ready;
    end
    if (!ready_seen) begin
      fail("the directed store was not taken");
      random_paused = 1'b0;
      return;
    end
    // move off a rising edge of clk_mem, where the bench could not tell which came first
    if ($realtime - mem_rise_time < 0.05 * vu_period ||
        (mem_fall_time > mem_rise_time && mem_fall_time + mem_period / 2.0 - $realtime < 0.05 * vu_period))
      #(0.15 * vu_period);
    rst_mem_n = 1'b0;

    // second store at the first edge, or at the first edge after the window
    directed = mem_pulses % 2 == 0 ? DIRECT_WINDOW_STORE : DIRECT_LATE_STORE;
    directed_not_before = directed == DIRECT_LATE_STORE ? $realtime + 3.0 * vu_period : 0;
    #(mem_period * 0.1 * random_range(60, 2));
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    mem_pulses++;

    // load of both
    for (int k = 0; k < 20000 && (directed != DIRECT_NONE || offering); k++) @(posedge clk_vu);
    directed = DIRECT_LOAD;
    for (int k = 0; k < 20000 && (directed != DIRECT_NONE || offering); k++) @(posedge clk_vu);
    random_paused = 1'b0;
  endtask

  task automatic wait_quiet();
    for (int k = 0; k < 20000; k++) begin
      @(posedge clk_vu);
      if (!offering && row_queue.size() == 0 && owed_count == 0 && unwritten_stores() == 0 &&
          $realtime - last_progress > 20.0 * (vu_period + mem_base)) break;
    end
  endtask

  task automatic wait_taken();
    for (int k = 0; k < 20000 && (directed != DIRECT_NONE || offering); k++) @(posedge clk_vu);
  endtask

  // names inside dut, which bench.py selects for the RTL or the stand-in
`ifdef LSU_PROBE_RTL
  `define LSU_PROBE
  `define LSU_VU_LIVE lsu_tb.dut.vu_live
  `define LSU_MEM_LIVE lsu_tb.dut.mem_live
  `define LSU_STORE_HEAD lsu_tb.dut.store_queue.head
  `define LSU_LOAD_TAIL lsu_tb.dut.load_tail
  `define LSU_LOAD_STATE(k) lsu_tb.dut.load_queue.state[k]
  `define LSU_LOAD_WAIT(k) lsu_tb.dut.load_queue.wait_entry[k]
`elsif LSU_PROBE_MODEL
  `define LSU_PROBE
  `define LSU_VU_LIVE lsu_tb.dut.model.vu_live
  `define LSU_MEM_LIVE lsu_tb.dut.model.mem_live
  `define LSU_STORE_HEAD lsu_tb.dut.model.store_head
  `define LSU_LOAD_TAIL lsu_tb.dut.model.load_tail
  `define LSU_LOAD_STATE(k) lsu_tb.dut.model.load_state[k]
  `define LSU_LOAD_WAIT(k) lsu_tb.dut.model.load_wait[k]
`endif

`ifdef LSU_PROBE
  localparam bit PROBES = 1'b1;
`else
  localparam bit PROBES = 1'b0;
`endif

  realtime vu_rise_time, vu_fall_time, reset_time, vu_live_time, mem_live_time;
  realtime store_left_time [STORE_DEPTH];
  realtime entry_allocated_time [LOAD_DEPTH];
  int store_head_seen, load_tail_seen;

  always @(posedge clk_vu) vu_rise_time = $realtime;
  always @(negedge clk_vu) vu_fall_time = $realtime;
  always @(negedge rst_vu_n or negedge rst_mem_n) reset_time = $realtime;

`ifdef LSU_PROBE
  always @(posedge `LSU_VU_LIVE) vu_live_time = $realtime;
  always @(posedge `LSU_MEM_LIVE) mem_live_time = $realtime;

  // link falling only after a reset
  always @(negedge `LSU_VU_LIVE)
    if ($realtime - reset_time > 3.5 * vu_period)
      fail($sformatf("vu_live fell %0.1f ns after the last reset asserted", $realtime - reset_time));

  always @(negedge `LSU_MEM_LIVE)
    if ($realtime - reset_time > 3.5 * (drift ? 2.2 : 1.0) * mem_base)
      fail($sformatf("mem_live fell %0.1f ns after the last reset asserted", $realtime - reset_time));

  // edges of store pops and load allocations
  always @(negedge clk_vu) begin
    int head, tail;
    head = int'(`LSU_STORE_HEAD);
    tail = int'(`LSU_LOAD_TAIL);
    if (head != store_head_seen) store_left_time[store_head_seen % STORE_DEPTH] = vu_rise_time;
    if (tail != load_tail_seen) entry_allocated_time[load_tail_seen % LOAD_DEPTH] = vu_rise_time;
    store_head_seen = head;
    load_tail_seen = tail;
  end
`endif

  function automatic void clear_edges();
    foreach (store_left_time[k]) store_left_time[k] = -1.0;
    foreach (entry_allocated_time[k]) entry_allocated_time[k] = -1.0;
  endfunction

  // reset pairs of second_reset
  localparam int PAIR_SWEEPS = 5;
  localparam int PAIR_STEPS = 240;
  int pairs, pairs_planned, errors_before_pair;
  realtime slow_period, pair_start, vu_released, mem_released;
  realtime recovery_least, recovery_most;
  int outside_bounds;
  bit pair_vu_first;
  real pair_delay;

  // keep a reset off the edges of both clocks, where the bench could not tell which came first
  function automatic bit near_edge();
    realtime last, phase;
    last = vu_rise_time > vu_fall_time ? vu_rise_time : vu_fall_time;
    phase = $realtime - last;
    if (phase < 0.02 || vu_period / 2.0 - phase < 0.02) return 1'b1;
    last = mem_rise_time > mem_fall_time ? mem_rise_time : mem_fall_time;
    phase = $realtime - last;
    return phase < 0.02 || mem_period / 2.0 - phase < 0.02;
  endfunction

  task automatic pulse(input bit vu_side);
    while (near_edge()) #0.011;
    if (vu_side) rst_vu_n = 1'b0;
    else rst_mem_n = 1'b0;
    fork
      #(3.0 * slow_period);
      if (vu_side) @(posedge clk_vu);
      else @(posedge clk_mem);
    join
    if (vu_side) begin
      @(negedge clk_vu);
      rst_vu_n = 1'b1;
      vu_released = $realtime;
      vu_pulses++;
    end else begin
      @(negedge clk_mem);
      rst_mem_n = 1'b1;
      mem_released = $realtime;
      mem_pulses++;
    end
  endtask

  // report a pair's errors with the next pair, because they can show after the link is back
  function automatic void report_pair();
    string first;
    first = pair_vu_first ? "rst_vu_n" : "rst_mem_n";
    if (pairs > 0 && errors != errors_before_pair)
      $display("second_reset: %0d errors after the pair that began at %0.3f ns, %s first and the other reset %0.3f ns later",
               errors - errors_before_pair, pair_start, first, pair_delay);
    errors_before_pair = errors;
  endfunction

  task automatic reset_pair(input bit vu_first, input real delay);
    realtime released;
    if (vu_first) @(posedge clk_vu);
    else @(posedge clk_mem);
    #((vu_first ? vu_period : mem_period) * 0.1 * random_range(4, 1));
    report_pair();
    pair_start = $realtime;
    pair_vu_first = vu_first;
    pair_delay = delay;
    fork
      pulse(vu_first);
      begin
        #(delay);
        pulse(!vu_first);
      end
    join
    released = $realtime;

    // link back, timed from the later release
`ifdef LSU_PROBE
    while (!(`LSU_VU_LIVE && `LSU_MEM_LIVE) && $realtime - released < 60.0 * slow_period) #(0.5 * slow_period);
    if (!(`LSU_VU_LIVE && `LSU_MEM_LIVE)) begin
      fail("the link was not back 60 cycles of the slower clock after the later reset ended");
    end else begin
      realtime back, later, other, least, most;
      back = (vu_live_time > mem_live_time ? vu_live_time : mem_live_time) - released;
      later = vu_released > mem_released ? vu_period : mem_period;
      other = vu_released > mem_released ? mem_period : vu_period;
      least = 9.0 * later + 2.0 * other;
      most = 12.0 * slow_period + 9.0 * (vu_period + mem_period - slow_period);
      // the bounds follow from the RTL's crossing flops, which the stand-in does not copy
`ifdef LSU_PROBE_RTL
      if (back < least || back > most) begin
        if (outside_bounds == 0)
          fail($sformatf("the link was back %0.3f ns after the later reset ended at %0.3f ns, outside %0.3f to %0.3f ns",
                         back, released, least, most));
        outside_bounds++;
      end
`endif
      if (back < recovery_least) recovery_least = back;
      if (back > recovery_most) recovery_most = back;
    end
`else
    #(60.0 * slow_period);
`endif
    pairs++;
  endtask

  // clock periods of the sweeps
  function automatic void pair_clocks(input int sweep, output real vu, output real mem);
    case (sweep)
      0: begin vu = 10.0; mem = 1.0; end
      1: begin vu = 1.0; mem = 10.0; end
      2: begin vu = 10.0; mem = 10.0; end
      3: begin vu = 10.0; mem = 3.7; end
      default: begin vu = 5.7; mem = 27.0; end
    endcase
  endfunction

  // delay of the second reset, swept past the link's return
  initial begin
    #1;
    if (test == "second_reset") begin
      wait (rst_vu_n && rst_mem_n);
      for (int sweep = 0; sweep < PAIR_SWEEPS && errors <= 10 && !stuck; sweep++) begin
        real vu, mem, fast_period, first, last;
        int steps, done;
        pair_clocks(sweep, vu, mem);
        vu_period = vu;
        mem_base = mem;
        mem_period = mem;
        slow_period = vu > mem ? vu : mem;
        fast_period = vu > mem ? mem : vu;
        first = 0.5 * fast_period;
        last = 18.0 * slow_period;
        steps = int'((last - first) / (0.37 * fast_period));
        if (steps > PAIR_STEPS) steps = PAIR_STEPS;
        pairs_planned += 2 * steps;
        done = pairs;
        recovery_least = 1.0e9;
        recovery_most = 0;
        outside_bounds = 0;
        repeat (40) @(posedge clk_vu);
        for (int step = 0; step < steps && errors <= 10 && !stuck; step++)
          for (int order = 0; order < 2; order++) begin
            repeat (random_range(40, 15)) @(posedge clk_vu);
            reset_pair(order == 0, first + (last - first) * step / (steps - 1));
          end
        repeat (40) @(posedge clk_vu);
        report_pair();
        $display("second_reset: clk_vu %0.1f ns, clk_mem %0.1f ns, %0d reset pairs, the link back %0.1f to %0.1f ns after the later reset ended, %0d pairs outside the stated bounds",
                 vu, mem, pairs - done, recovery_least, recovery_most, outside_bounds);
      end
      directed_done = 1'b1;
    end
  end

  // episodes of wait_reuse
  localparam int REUSE_LEAD = 12;
  localparam int REUSE_SPAN = 12;
  int reuse_hits [3][LANES];
  int reuse_episodes, reuse_offsets [int];
  bit powerup_hit;

  task automatic vu_pulse_offering(input int kind);
    @(posedge clk_vu);
    #(0.3 * vu_period);
    rst_vu_n = 1'b0;
    directed = kind;
    #(3.0 * vu_period);
    @(negedge clk_vu);
    rst_vu_n = 1'b1;
    vu_pulses++;
  endtask

  task automatic reuse_episode(input int variant, input int lane, input int delta);
    reuse_variant = variant;
    reuse_lane = lane;
    held_lane = 5;
    reuse_word = 32'h0030_0000 + 32'(reuse_episodes) * 64;
    wait_quiet();

    // load entry waiting on store entry 5
    mem_hold = 1'b1;
    vu_pulse_offering(DIRECT_HOLD_STORES);
    wait_taken();
    repeat (60) @(posedge clk_vu);
    @(negedge clk_vu);
    directed = DIRECT_WAIT_LOAD;
    wait_taken();
    repeat (8) @(posedge clk_vu);

    // reset, and the same stores again
    vu_pulse_offering(DIRECT_HOLD_STORES);
    wait_taken();
    repeat (60) @(posedge clk_vu);

    // memory ready, load offered delta cycles later
    clear_edges();
    @(negedge clk_vu);
    fork
      begin
        repeat (REUSE_LEAD) @(negedge clk_vu);
        @(negedge clk_mem);
        mem_hold = 1'b0;
      end
      begin
        repeat (REUSE_LEAD + delta) @(negedge clk_vu);
        directed = DIRECT_REUSE_LOAD;
      end
    join
    wait_taken();
    repeat (20) @(posedge clk_vu);
    if (store_left_time[held_lane] >= 0.0 && entry_allocated_time[lane] >= 0.0) begin
      int offset;
      offset = int'((store_left_time[held_lane] - entry_allocated_time[lane]) / vu_period);
      reuse_offsets[offset]++;
      if (offset == 0) reuse_hits[variant][lane]++;
    end
    reuse_episodes++;
  endtask

  initial begin
    #1;
    if (test == "wait_reuse") begin
      wait (rst_vu_n && rst_mem_n);
      for (int variant = 0; variant < 3; variant++)
        for (int lane = 0; lane < LANES; lane++)
          for (int step = 0; step <= REUSE_SPAN && errors <= 10 && !stuck; step++)
            reuse_episode(variant, lane, step - lane);
      wait_quiet();
      directed_done = 1'b1;
    end
  end

  // one try of wait_powerup
  task automatic powerup_shot();
`ifdef LSU_PROBE
    int target, row, lane, entry;
    realtime delay, offer_at, take_at;
    wait (rst_vu_n && rst_mem_n);
    repeat (60) @(posedge clk_vu);

    // take an entry that waits on store entry 6 or above, so that no store ahead of the held ones wakes it
    target = -1;
    for (int k = 0; k < LOAD_DEPTH; k++)
      if (target < 0 && int'(`LSU_LOAD_STATE(k)) == 1 && int'(`LSU_LOAD_WAIT(k)) >= 6) target = k;
    if (target < 0) begin
      fail("no load entry started in WAIT on store entry 6 or above");
      return;
    end
    row = target / LANES;
    lane = target % LANES;
    entry = int'(`LSU_LOAD_WAIT(target));
    $display("wait_powerup: load entry %0d starts in WAIT on store entry %0d", target, entry);
    reuse_lane = lane;
    held_lane = 6;
    reuse_word = 32'h0030_0000;
    mem_hold = 1'b0;

    // rows and stores ahead
    repeat (row) begin
      @(negedge clk_vu);
      directed = DIRECT_EMPTY_LOAD;
      wait_taken();
    end
    for (int left = entry - 6; left > 0; left -= fill_count) begin
      fill_count = left < LANES ? left : LANES;
      @(negedge clk_vu);
      directed = DIRECT_FILL_STORES;
      wait_taken();
    end
    wait_quiet();

    // seven held stores
    mem_hold = 1'b1;
    @(negedge clk_vu);
    directed = DIRECT_HOLD_STORES;
    wait_taken();
    repeat (60) @(posedge clk_vu);

    // delay from a taken request to a store leaving
    clear_edges();
    @(negedge clk_mem);
    mem_once = 1'b1;
    repeat (30) @(posedge clk_vu);
    if (store_left_time[entry - 1] < 0.0 || store_left_time[entry] >= 0.0) begin
      fail($sformatf("one request taken did not let exactly store entry %0d leave", entry - 1));
      return;
    end
    delay = store_left_time[entry - 1] - take_time;

    // store leaving as G allocates the entry
    clear_edges();
    @(negedge clk_vu);
    offer_at = $realtime + 12.5 * vu_period;
    take_at = offer_at + (lane + 1) * vu_period - delay;
    fork
      begin
        #(offer_at - 0.4 * vu_period - $realtime);
        directed = DIRECT_REUSE_LOAD;
      end
      begin
        #(take_at - 1.4 * mem_period - $realtime);
        mem_hold = 1'b0;
      end
    join
    wait_taken();
    repeat (20) @(posedge clk_vu);
    if (store_left_time[entry] < 0.0 || store_left_time[entry] != entry_allocated_time[target])
      fail($sformatf("store entry %0d left at %0.3f ns and G allocated load entry %0d at %0.3f ns, so the try missed",
                     entry, store_left_time[entry], target, entry_allocated_time[target]));
    else powerup_hit = 1'b1;
`else
    fail("wait_powerup needs the names inside dut, which bench.py defines");
`endif
  endtask

  initial begin
    #1;
    if (test == "wait_powerup") begin
      powerup_shot();
      wait_quiet();
      directed_done = 1'b1;
    end
  end

  // long stalls on both sides, so that both queues and the tags fill
  initial begin
    #1;
    while (test == "full" && traffic_on) begin
      repeat (random_range(400, 50)) @(posedge clk_vu);
      if (!traffic_on) break;
      vu_hold = chance(40);
      mem_hold = chance(30);
      response_hold = chance(40);
    end
  end

  function automatic int unwritten_stores();
    int count;
    count = 0;
    for (int k = store_scan; k < store_order.size(); k++)
      if (element_status[store_order[k]] == STORE_PENDING) count++;
    return count;
  endfunction

  // last resort for a wait that never ends
  initial begin
    #6.0e6;
    fail("time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // run and end
  int counts [5];
  int leaving, store_faults_expected, store_faults_possible;

  initial begin
    errors = 0;
    vu_req_valid = 1'b0;
    vu_load_ready = 1'b0;
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    offering = 1'b0;
    traffic_on = 1'b1;
    directed = DIRECT_NONE;
    directed_done = 1'b0;
    vu_hold = 1'b0;
    mem_hold = 1'b0;
    mem_once = 1'b0;
    response_hold = 1'b0;
    window_traces = 0;
    foreach (directed_request[k]) directed_request[k] = -1;
    last_progress = 0;
    #1;
    if (test == "stream") begin
      wait (request_count >= 40 || stuck);
      stream_start = mem_cycle + 300;
    end
    wait (request_count >= requests_target || directed_done || errors > 10 || stuck || $realtime > 4.0e6);
    if ($realtime > 4.0e6) fail("time limit reached");

    // drain
    vu_resets_on = 1'b0;
    mem_resets_on = 1'b0;
    traffic_on = 1'b0;
    random_paused = 1'b0;
    vu_hold = 1'b0;
    mem_hold = 1'b0;
    response_hold = 1'b0;
    wait (rst_vu_n && rst_mem_n);
    for (int k = 0; k < 20000 && errors <= 10 && !stuck; k++) begin
      @(posedge clk_vu);
      if (!offering && row_queue.size() == 0 && owed_count == 0 && unwritten_stores() == 0 &&
          $realtime - last_progress > 200.0 * (vu_period + mem_base)) break;
    end
    if (offering || row_queue.size() != 0 || owed_count != 0)
      fail($sformatf("traffic did not drain (request offered %0b, rows owed %0d, loads at memory %0d)", offering,
                     row_queue.size(), owed_count));

    // a lost tag shows as fewer than TAGS loads at a memory that holds every response
    if (errors == 0) begin
      probe_active = 1'b1;
      probe_loads = 0;
      probe_rows = PROBE_ROWS;
      for (int k = 0; k < 20000 && (probe_rows != 0 || offering); k++) @(posedge clk_vu);
      if (probe_rows != 0 || offering) fail("probe rows were not taken");
      for (int k = 0; k < 20000; k++) begin
        @(posedge clk_mem);
        if ($realtime - last_progress > 300.0 * (vu_period + mem_base)) break;
      end
      if (probe_loads != TAGS)
        fail($sformatf("memory was offered %0d loads while it held every response, expected %0d", probe_loads, TAGS));
      probe_active = 1'b0;
      for (int k = 0; k < 20000 && row_queue.size() != 0; k++) @(posedge clk_vu);
      if (row_queue.size() != 0) fail("probe rows were not delivered");
    end

    // what must have reached the memory
    for (int k = store_scan; k < store_order.size(); k++)
      if (element_status[store_order[k]] == STORE_PENDING) begin
        fail($sformatf("store of request %0d lane %0d to %h never reached the memory", store_order[k] / LANES,
                       store_order[k] % LANES, element_address[store_order[k]]));
        break;
      end
    for (int r = 0; r < request_count; r++)
      for (int lane = 0; lane < LANES; lane++)
        if (req_write[r] && req_mask[r][lane] && element_crossing[r * LANES + lane]) begin
          if (req_state[r] == TAKEN) store_faults_expected++;
          store_faults_possible++;
        end
    if (vu_pulses + mem_pulses == 0 && withdrawals == 0 && store_faults_seen != store_faults_expected)
      fail($sformatf("vu_store_fault high in %0d cycles for %0d dropped store lanes", store_faults_seen,
                     store_faults_expected));
    if (store_faults_seen > store_faults_possible)
      fail($sformatf("vu_store_fault high in %0d cycles, at most %0d expected", store_faults_seen,
                     store_faults_possible));

    // forwarding cases, estimated at the ports
    foreach (load_order[k]) begin
      int load, store, r;
      load = load_order[k];
      counts[forward_case[load]]++;
      store = forward_store[load];
      r = load / LANES;
      if ((forward_case[load] == CASE_PARTIAL || forward_case[load] == CASE_TWO_STORES) &&
          element_status[store] == STORE_WRITTEN && write_time[store] >= req_offer_time[r] &&
          req_state[r] == TAKEN && write_time[store] <= req_taken_time[r] + 12.0 * vu_period)
        leaving++;
    end
    $display("requests %0d, rows %0d, memory loads %0d stores %0d, idle responses %0d, vu resets %0d, mem resets %0d",
             request_count, rows_delivered, loads_at_memory, stores_at_memory, idle_taken, vu_pulses, mem_pulses);
    $display("loads: no overlap %0d, same word %0d, full %0d, partial %0d, two stores %0d, store leaving %0d",
             counts[CASE_NONE], counts[CASE_SAME_WORD], counts[CASE_FULL], counts[CASE_PARTIAL],
             counts[CASE_TWO_STORES], leaving);
    $display("queues: load waits %0d, store waits %0d, most loads at the memory %0d, withdrawn %0d, store faults %0d",
             load_waits, store_waits, max_owed, withdrawals, store_faults_seen);
    if (test == "forward" && (counts[CASE_SAME_WORD] == 0 || counts[CASE_FULL] == 0 || counts[CASE_PARTIAL] == 0 ||
                              counts[CASE_TWO_STORES] == 0 || leaving == 0))
      fail("a forwarding case did not occur");
    if (test == "full" && (load_waits == 0 || store_waits == 0 || max_owed < TAGS))
      fail("the queues or the tags never filled");
    if (test == "crossing" && store_faults_seen == 0) fail("no store lane crossed a word");
    if (test == "bad_tag" && idle_taken < 20) fail($sformatf("only %0d responses with idle tags", idle_taken));
    if (test == "withdraw" && withdrawals < 20) fail($sformatf("only %0d requests withdrawn", withdrawals));
    if ((test == "vu_reset" || test == "both_reset" || test == "reset_tags") && vu_pulses < 3)
      fail("fewer than three rst_vu_n pulses");
    if ((test == "mem_reset" || test == "both_reset") && mem_pulses < 3) fail("fewer than three rst_mem_n pulses");
    if (test == "mem_reset_store") begin
      int edge_lost, window_lost, late_written;
      edge_lost = 0;
      window_lost = 0;
      late_written = 0;
      foreach (edge_stores[k]) edge_lost += element_status[edge_stores[k]] != STORE_WRITTEN;
      foreach (window_stores[k]) window_lost += element_status[window_stores[k]] != STORE_WRITTEN;
      foreach (late_stores[k]) late_written += element_status[late_stores[k]] == STORE_WRITTEN;
      $display("mem_reset_store: %0d of %0d stores taken in the cycle after rst_mem_n, %0d of them lost",
               window_traces, edge_stores.size(), edge_lost);
      $display("mem_reset_store: %0d of %0d stores inside the window lost, %0d of %0d after it written", window_lost,
               window_stores.size(), late_written, late_stores.size());
      if (window_traces < 3) fail("fewer than three stores taken in the cycle after rst_mem_n asserted");
      if (window_stores.size() < 2 || late_stores.size() < 2) fail("fewer than two stores inside or after the window");
    end
    if (test == "stream") begin
      $display("stream: %0d elements in 1000 clk_mem cycles", stream_elements);
      if (stream_elements < 350) fail("fewer than 350 elements in 1000 clk_mem cycles");
    end
    if (test == "second_reset") begin
      report_pair();
      if (pairs != pairs_planned) fail($sformatf("%0d reset pairs of %0d", pairs, pairs_planned));
      if (!PROBES) fail("the names inside dut are not defined, so the link was not watched");
    end
    if (test == "wait_reuse") begin
      int missed;
      string offsets;
      missed = 0;
      foreach (reuse_hits[variant, lane]) missed += reuse_hits[variant][lane] == 0;
      offsets = "";
      foreach (reuse_offsets[offset]) offsets = {offsets, $sformatf(" %0d:%0d", offset, reuse_offsets[offset])};
      $display("wait_reuse: %0d episodes, cycles from the allocation to store entry 5 leaving (cycles:episodes)%s",
               reuse_episodes, offsets);
      if (reuse_episodes != 3 * LANES * (REUSE_SPAN + 1))
        fail($sformatf("%0d episodes of %0d", reuse_episodes, 3 * LANES * (REUSE_SPAN + 1)));
      if (!PROBES) fail("the names inside dut are not defined, so the episodes were not timed");
      else if (missed != 0)
        fail($sformatf("store entry 5 never left at the allocation edge for %0d of the 24 lanes and variants", missed));
    end
    if (test == "wait_powerup" && !powerup_hit && errors == 0) fail("the try at power-up did not happen");
    if (rows_delivered == 0) fail("no load row delivered");
    $display("FIGURE cycles %0d", vu_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
