module lsu_load_queue #(
  parameter int LANES = 8,
  parameter int ADDRESS_WIDTH = 32,
  parameter int DATA_WIDTH = 64,
  parameter int LOAD_DEPTH = 32,
  parameter int STORE_DEPTH = 16,
  localparam int OFFSET_BITS = $clog2(DATA_WIDTH / 8),
  localparam int WORD_BITS = ADDRESS_WIDTH - OFFSET_BITS,
  localparam int LOAD_BITS = $clog2(LOAD_DEPTH),
  localparam int STORE_BITS = $clog2(STORE_DEPTH),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int REQUEST_WIDTH = 1 + WORD_BITS + OFFSET_BITS + 32,
  localparam int RESPONSE_WIDTH = LOAD_BITS + DATA_WIDTH
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      running,
  input  logic                      link_live,

  input  logic                      write,
  input  logic                      write_pending,
  input  logic                      write_fault,
  input  logic [WORD_BITS-1:0]      write_word,
  input  logic [OFFSET_BITS-1:0]    write_offset,
  input  logic                      withdraw,
  output logic                      room,
  output logic                      row_open,
  output logic [LOAD_BITS:0]        tail,
  output logic [LOAD_BITS:0]        send,

  output logic [WORD_BITS-1:0]      search_word,
  output logic [OFFSET_BITS-1:0]    search_offset,
  input  logic                      search_hit,
  input  logic                      search_full,
  input  logic [STORE_BITS-1:0]     search_entry,
  output logic [STORE_BITS-1:0]     forward_entry,
  input  logic [31:0]               forward_data,
  input  logic                      forward_valid,

  input  logic                      store_ready,
  input  logic [STORE_BITS-1:0]     store_entry,
  input  logic [WORD_BITS-1:0]      store_word,
  input  logic [OFFSET_BITS-1:0]    store_offset,
  input  logic [31:0]               store_data,
  output logic                      store_pop,

  output logic                      request_valid,
  input  logic                      request_ready,
  output logic [REQUEST_WIDTH-1:0]  request_data,
  input  logic                      response_valid,
  input  logic [RESPONSE_WIDTH-1:0] response_data,

  output logic                      vu_load_valid,
  input  logic                      vu_load_ready,
  output logic [32*LANES-1:0]       vu_load_data,
  output logic [LANES-1:0]          vu_load_fault
);

  localparam int ROWS = LOAD_DEPTH / LANES;
  localparam int ROW_BITS = LOAD_BITS - LANE_BITS;

  typedef enum logic [2:0] {PENDING, WAIT, READY, SENT, DONE} state_t;

  logic [WORD_BITS-1:0] word [LOAD_DEPTH];
  logic [OFFSET_BITS-1:0] offset [LOAD_DEPTH];
  logic [31:0] data [LOAD_DEPTH];
  logic [LOAD_DEPTH-1:0] fault;
  state_t state [LOAD_DEPTH];
  logic [STORE_BITS-1:0] wait_entry [LOAD_DEPTH];
  logic [ROWS-1:0] withdrawn;
  logic [ROW_BITS:0] head_row_pointer;
  logic [LOAD_BITS:0] head;

  logic [LOAD_BITS-1:0] tail_entry, send_entry, response_entry;
  logic [ROW_BITS-1:0] head_row;

  assign tail_entry = tail[LOAD_BITS-1:0];
  assign send_entry = send[LOAD_BITS-1:0];
  assign head = {head_row_pointer, LANE_BITS'(0)};
  assign head_row = head_row_pointer[ROW_BITS-1:0];
  assign room = tail - head != (LOAD_BITS + 1)'(LOAD_DEPTH);
  assign row_open = tail[LANE_BITS-1:0] != 0;

  // search and resolve
  logic search_valid, resolve_valid, resolve_hit, resolve_full;
  logic [LOAD_BITS-1:0] search_load, resolve_load;
  state_t resolved;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      search_valid <= write_pending;
      resolve_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      search_load <= tail_entry;
      search_word <= write_word;
      search_offset <= write_offset;
    end
    if (search_valid) begin
      resolve_load <= search_load;
      resolve_hit <= search_hit;
      resolve_full <= search_full;
      forward_entry <= search_entry;
    end
  end

  // a store leaving at this edge wakes its waiters at the same edge, so waiting on it would never end
  always_comb begin
    if (!resolve_hit) resolved = READY;
    else if (resolve_full) resolved = DONE;
    else if (forward_valid && !(store_pop && store_entry == forward_entry)) resolved = WAIT;
    else resolved = READY;
  end

  // send logic
  logic load_ready, load_push, store_turn;

  assign load_ready = send != tail && state[send_entry] == READY;
  assign load_push = request_ready && load_ready && !(store_ready && store_turn);
  assign store_pop = request_ready && store_ready && !(load_ready && !store_turn);
  assign request_valid = load_push || store_pop;
  assign request_data = load_push ? {1'b0, word[send_entry], offset[send_entry], 32'(send_entry)}
                                  : {1'b1, store_word, store_offset, store_data};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      send <= '0;
      store_turn <= 1'b0;
    end else begin
      if (load_push || (send != tail && state[send_entry] == DONE)) send <= send + 1'b1;
      if (load_push) store_turn <= 1'b1;
      else if (store_pop) store_turn <= 1'b0;
    end
  end

  // responses
  logic [DATA_WIDTH-1:0] response_word;
  logic [31:0] response_element;

  assign {response_entry, response_word} = response_data;
  assign response_element = 32'(response_word >> {offset[response_entry], 3'b000});

  // a row waits until the send pointer has left it, so that load_head never passes load_send
  logic head_done;

  always_comb begin
    head_done = send - head >= (LOAD_BITS + 1)'(LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      if (state[{head_row, LANE_BITS'(lane)}] != DONE) head_done = 1'b0;
      vu_load_data[32*lane +: 32] = data[{head_row, LANE_BITS'(lane)}];
      vu_load_fault[lane] = fault[{head_row, LANE_BITS'(lane)}];
    end
  end

  assign vu_load_valid = running && head_done && !withdrawn[head_row];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tail <= '0;
      head_row_pointer <= '0;
      withdrawn <= '0;
    end else begin
      if (write) tail <= tail + 1'b1;
      if (withdraw) withdrawn[tail[LOAD_BITS-1:LANE_BITS]] <= 1'b1;
      if (head_done && (vu_load_ready || withdrawn[head_row])) begin
        head_row_pointer <= head_row_pointer + 1'b1;
        withdrawn[head_row] <= 1'b0;
      end
    end
  end

  // entries
  // States are not reset, so an entry that G allocates may still hold WAIT or SENT from before a reset. The
  // allocation comes last, so that no wake-up, send or link check of the old state overrides it at the same edge.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LOAD_DEPTH; k++) begin
      if (resolve_valid && resolve_load == LOAD_BITS'(k)) begin
        state[k] <= resolved;
        data[k] <= forward_data;
        wait_entry[k] <= forward_entry;
      end
      if (state[k] == WAIT && store_pop && wait_entry[k] == store_entry) state[k] <= READY;
      if (load_push && send_entry == LOAD_BITS'(k)) state[k] <= SENT;
      if (state[k] == SENT && !link_live) begin
        state[k] <= DONE;
        fault[k] <= 1'b1;
      end
      if (response_valid && response_entry == LOAD_BITS'(k)) begin
        state[k] <= DONE;
        data[k] <= response_element;
      end
      if (write && tail_entry == LOAD_BITS'(k)) begin
        state[k] <= write_pending ? PENDING : DONE;
        fault[k] <= write_fault;
        word[k] <= write_word;
        offset[k] <= write_offset;
      end
    end
  end

endmodule
