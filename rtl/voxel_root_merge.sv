// Voxel partition root merge

module voxel_root_merge
  import gemlik_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic [1:0]        pass_kind,

  // lane streams
  input  logic [3:0]        lane_valid,
  input  logic [3:0]        lane_last,
  input  logic [3:0][63:0]  lane_data,
  output logic [3:0][2:0]   lane_credit,

  // merge output
  output logic              root_valid,
  output logic              root_mark,
  output logic [63:0]       root_data,
  input  logic              root_pop,
  output logic              root_mark_popped,

  // pass 0 packer access
  output logic [3:0][4:0]   pack_avail,
  output logic [3:0][255:0] pack_data,
  input  logic              pack_pop,
  input  logic [1:0]        pack_lane,
  input  logic [2:0]        pack_count
);

  localparam int POINTER_BITS = $clog2(LANE_FIFO_DEPTH);
  localparam int ROW_BITS = POINTER_BITS - 2;
  localparam int ROWS = LANE_FIFO_DEPTH / 4;
  localparam int TOKEN_BITS = ENTRY_BITS + 1;

  logic                       merge_mode;
  logic [3:0]                 head_valid;
  logic [3:0][TOKEN_BITS-1:0] head;
  logic [3:0]                 node_valid;
  logic [3:0]                 node_pop;

  logic                       pair01_valid;
  logic                       pair01_mark;
  logic [63:0]                pair01_data;
  logic                       pair01_pop;
  logic                       pair23_valid;
  logic                       pair23_mark;
  logic [63:0]                pair23_data;
  logic                       pair23_pop;

  // Hold the node inputs off in pass 0. The packer drains the lane FIFOs
  // there, and a node would otherwise pull entries into its own slots.
  assign merge_mode = pass_kind != PASS_FORM;
  assign node_valid = head_valid & {4{merge_mode}};

  // Checks start at the first reset, since the state before it is arbitrary.
  // The flag only serves the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // lane FIFOs
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [TOKEN_BITS-1:0]      bank [4][ROWS];
    logic [POINTER_BITS-1:0]    write_pointer;
    logic [POINTER_BITS-1:0]    read_pointer;
    logic [POINTER_BITS:0]      count;
    logic [POINTER_BITS:0]      count_next;
    logic [3:0][TOKEN_BITS-1:0] window;
    logic [1:0]                 next_bank;
    logic                       pack_hit;
    logic [2:0]                 popped;

    // store incoming token
    always_ff @(posedge clk) begin
      if (lane_valid[l]) begin
        bank[write_pointer[1:0]][write_pointer[POINTER_BITS-1:2]] <= {lane_last[l], lane_data[l]};
      end
    end

    // Read one row of every bank so that the four banks together hold the
    // tokens at read_pointer to read_pointer + 3 in rotated order.
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [ROW_BITS-1:0] row;

      assign row = read_pointer[POINTER_BITS-1:2] + ROW_BITS'(b < read_pointer[1:0]);
      assign window[b] = bank[b][row];
    end

    // The packer pops four entries at a time until the lane's last run of
    // the pass ends, so read_pointer is a multiple of four whenever it reads
    // and bank j holds entry j. This saves a 4-way rotator on every lane.
    assign pack_data[l] = {window[3][ENTRY_BITS-1:0], window[2][ENTRY_BITS-1:0], window[1][ENTRY_BITS-1:0], window[0][ENTRY_BITS-1:0]};
    assign pack_avail[l] = count;

    // count popped tokens
    assign pack_hit = pack_pop && pack_lane == 2'(l);
    assign popped = pack_hit ? pack_count : {2'b00, node_pop[l]};
    assign lane_credit[l] = popped;
    assign count_next = count + (POINTER_BITS + 1)'(lane_valid[l]) - (POINTER_BITS + 1)'(popped);

    // advance pointers
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        head_valid[l] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(lane_valid[l]);
        read_pointer <= read_pointer + POINTER_BITS'(popped);
        count <= count_next;
        head_valid[l] <= count_next != '0;
      end
    end

    // prefetch head after a node pop
    assign next_bank = read_pointer[1:0] + 2'd1;

    always_ff @(posedge clk) begin
      if (node_pop[l] && count > (POINTER_BITS + 1)'(1)) begin
        head[l] <= window[next_bank];
      end else if (lane_valid[l] && count == (POINTER_BITS + 1)'(node_pop[l])) begin
        head[l] <= {lane_last[l], lane_data[l]};
      end
    end

    // check credit and packer use
    assert property (@(posedge clk) disable iff (!rst_n || flush || !checks_armed)
      lane_valid[l] && popped == '0 |-> count < (POINTER_BITS + 1)'(LANE_FIFO_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n || flush || !checks_armed)
      pack_hit |-> pack_count != '0 && (POINTER_BITS + 1)'(pack_count) <= count && read_pointer[1:0] == 2'd0 && !node_pop[l]);
  end

  // pair lanes 0 and 1
  lane_merge_node u_node01 (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .a_valid   (node_valid[0]),
    .a_mark    (head[0][ENTRY_BITS]),
    .a_data    (head[0][ENTRY_BITS-1:0]),
    .a_pop     (node_pop[0]),
    .b_valid   (node_valid[1]),
    .b_mark    (head[1][ENTRY_BITS]),
    .b_data    (head[1][ENTRY_BITS-1:0]),
    .b_pop     (node_pop[1]),
    .out_valid (pair01_valid),
    .out_mark  (pair01_mark),
    .out_data  (pair01_data),
    .out_pop   (pair01_pop)
  );

  // pair lanes 2 and 3
  lane_merge_node u_node23 (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .a_valid   (node_valid[2]),
    .a_mark    (head[2][ENTRY_BITS]),
    .a_data    (head[2][ENTRY_BITS-1:0]),
    .a_pop     (node_pop[2]),
    .b_valid   (node_valid[3]),
    .b_mark    (head[3][ENTRY_BITS]),
    .b_data    (head[3][ENTRY_BITS-1:0]),
    .b_pop     (node_pop[3]),
    .out_valid (pair23_valid),
    .out_mark  (pair23_mark),
    .out_data  (pair23_data),
    .out_pop   (pair23_pop)
  );

  // merge the pairs
  lane_merge_node u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .a_valid   (pair01_valid),
    .a_mark    (pair01_mark),
    .a_data    (pair01_data),
    .a_pop     (pair01_pop),
    .b_valid   (pair23_valid),
    .b_mark    (pair23_mark),
    .b_data    (pair23_data),
    .b_pop     (pair23_pop),
    .out_valid (root_valid),
    .out_mark  (root_mark),
    .out_data  (root_data),
    .out_pop   (root_pop)
  );

  // flag end of group
  assign root_mark_popped = root_valid && root_mark && root_pop;

endmodule
