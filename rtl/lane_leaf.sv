// Leaf buffer control

module lane_leaf
  import gemlik_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        refill_mode,

  // arriving entries
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,

  // run lengths
  input  logic        run_valid,
  input  logic [23:0] run_length,

  // refill request
  output logic        req_want,
  input  logic        req_grant,

  // head for the tree
  output logic        head_valid,
  output logic        head_mark,
  output logic [63:0] head_data,
  input  logic        head_pop,

  output logic        leaf_idle
);

  localparam int HEAD_DEPTH = 4;

  // ring state
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  occupancy;
  logic        read_pending;
  logic [63:0] read_data;

  // run length queue
  logic [1:0]  queue_valid;
  logic [23:0] queue_length [2];
  logic [23:0] moved;
  logic [24:0] to_fetch;
  logic        outstanding;

  // head FIFO
  logic [2:0]  head_count;
  logic [64:0] head_slot [HEAD_DEPTH];

  logic        ring_empty;
  logic        run_open;
  logic        run_done;
  logic        bypass;
  logic        ring_write;
  logic        ring_read;
  logic        mark_push;
  logic        head_push;
  logic [64:0] push_token;
  logic        queue_pop;
  logic [7:0]  ring_free;

  // decode ring and run state
  assign ring_empty = occupancy == 8'd0;
  assign run_open = queue_valid[0] && moved != queue_length[0];
  assign run_done = queue_valid[0] && moved == queue_length[0];

  // Bypass an entry for an empty ring straight into the head FIFO. A read in
  // flight must land first to keep the order, and the SRAM never reads the
  // word it writes in the same cycle.
  assign bypass = in_valid && ring_empty && !read_pending && run_open
                  && head_count != 3'(HEAD_DEPTH);
  assign ring_write = in_valid && !bypass;

  // read ahead while the FIFO has a free slot for every read in flight
  assign ring_read = !ring_empty && run_open
                     && 3'(head_count + 3'(read_pending)) < 3'(HEAD_DEPTH);

  // close the run with a mark once its entries are all moved
  assign mark_push = run_done && !read_pending && head_count != 3'(HEAD_DEPTH);
  assign queue_pop = mark_push;

  // choose the token for the head FIFO
  assign head_push = read_pending || bypass || mark_push;
  assign push_token = {mark_push, read_pending ? read_data : in_data};

  sram_1r1w_128x64 u_sram (
    .clk     (clk),
    .rd_en   (ring_read),
    .rd_addr (read_pointer),
    .rd_data (read_data),
    .wr_en   (ring_write),
    .wr_addr (write_pointer),
    .wr_data (in_data)
  );

  // advance ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      occupancy <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (ring_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      occupancy <= occupancy + 8'(ring_write) - 8'(ring_read);
      read_pending <= ring_read;
    end
  end

  // keep the run length queue
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      queue_valid <= 2'b00;
    end else begin
      case ({run_valid, queue_pop})
        2'b10: begin
          queue_valid <= {queue_valid[0], 1'b1};
        end
        2'b01: begin
          queue_valid <= {1'b0, queue_valid[1]};
        end
        default: begin
          queue_valid <= queue_valid;
        end
      endcase
    end
  end

  // load run lengths behind the current one
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_length[0] <= queue_valid[1] ? queue_length[1] : run_length;
    end else if (run_valid && !queue_valid[0]) begin
      queue_length[0] <= run_length;
    end
    if (run_valid && (queue_pop ? queue_valid[1] : queue_valid[0])) begin
      queue_length[1] <= run_length;
    end
  end

  // count entries moved for the current run
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start || queue_pop) begin
      moved <= 24'd0;
    end else if (ring_read || bypass) begin
      moved <= moved + 24'd1;
    end
  end

  // track entries still to fetch
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      to_fetch <= 25'd0;
    end else begin
      to_fetch <= to_fetch + (run_valid ? 25'(run_length) : 25'd0) - 25'(in_valid);
    end
  end

  // Keep this the only use of REFILL_FREE, so that a metal-only change of the
  // threshold touches one comparator.
  assign ring_free = 8'(LEAF_WORDS) - occupancy;
  assign req_want = refill_mode && !outstanding && to_fetch != 25'd0
                    && ring_free >= 8'(REFILL_FREE);

  // hold one request until its last entry
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      outstanding <= 1'b0;
    end else if (req_grant) begin
      outstanding <= 1'b1;
    end else if (in_valid && in_last) begin
      outstanding <= 1'b0;
    end
  end

  // count head tokens
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      head_count <= 3'd0;
    end else begin
      head_count <= head_count + 3'(head_push) - 3'(head_pop);
    end
  end

  // shift the head FIFO and append at its tail
  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_slot
    logic [64:0] behind;

    if (i < HEAD_DEPTH - 1) begin : g_inner
      assign behind = head_slot[i+1];
    end else begin : g_last
      assign behind = head_slot[i];
    end

    always_ff @(posedge clk) begin
      if (head_pop) begin
        if (i + 1 < int'(head_count)) begin
          head_slot[i] <= behind;
        end else if (head_push && i + 1 == int'(head_count)) begin
          head_slot[i] <= push_token;
        end
      end else if (head_push && i == int'(head_count)) begin
        head_slot[i] <= push_token;
      end
    end
  end

  // present the head
  assign head_valid = head_count != 3'd0;
  assign head_mark = head_slot[0][64];
  assign head_data = head_slot[0][63:0];

  assign leaf_idle = ring_empty && !read_pending && head_count == 3'd0
                     && queue_valid == 2'b00 && !outstanding;

endmodule
