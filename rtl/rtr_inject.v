module rtr_inject (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire [3:0]  node_x,
  input  wire [3:0]  node_y,
  input  wire [3:0]  size_x,
  input  wire [3:0]  size_y,

  input  wire        inj_valid,
  output wire        inj_ready,
  input  wire [63:0] inj_data,
  input  wire        inj_head,
  input  wire        inj_tail,

  output wire [1:0]  req_valid,
  output wire [5:0]  req_port,
  output wire [1:0]  req_class,
  output wire [7:0]  req_len,
  output wire [2:0]  flits,
  input  wire        grant,

  output wire [63:0] head_data,
  output wire        head_head,
  output wire        head_tail,
  output wire        head_kill,

  output reg         ev_packet,
  output reg         ev_framing,
  output reg         ev_route_error,
  output wire        idle
);

  localparam DEPTH = 4;

  // input register
  reg        in_valid_q;
  reg [63:0] in_data_q;
  reg        in_head_q;
  reg        in_tail_q;

  // flit and descriptor queues
  reg [DEPTH*64-1:0] flit_data_q;
  reg [DEPTH-1:0]    flit_head_q;
  reg [DEPTH-1:0]    flit_tail_q;
  reg [DEPTH-1:0]    flit_kill_q;
  reg [2:0]          flit_count_q;
  reg                flit_full_q;
  reg [DEPTH*3-1:0]  desc_port_q;
  reg [DEPTH-1:0]    desc_class_q;
  reg [DEPTH*4-1:0]  desc_len_q;
  reg [2:0]          desc_count_q;
  reg                desc_full_q;

  // framing state
  reg        open_q;
  reg [3:0]  left_q;
  reg        kill_q;
  reg        fill_q;
  reg        drop_q;

  // configuration registered on entry, so that a change takes effect one cycle later
  reg       enable_q;
  reg [3:0] node_x_q;
  reg [3:0] node_y_q;
  reg [3:0] size_x_q;
  reg [3:0] size_y_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      node_x_q <= 4'd0;
      node_y_q <= 4'd0;
      size_x_q <= 4'd0;
      size_y_q <= 4'd0;
    end else begin
      enable_q <= enable;
      node_x_q <= node_x;
      node_y_q <= node_y;
      size_x_q <= size_x;
      size_y_q <= size_y;
    end
  end

  // route compute on the head in the input register
  wire [3:0] stated_len = in_data_q[55:52];
  wire [2:0] route_port;
  wire       route_class;
  wire       route_error;

  rtr_route u_route (
    .cfg_port_id (2'd0),
    .cfg_node_x  (node_x_q),
    .cfg_node_y  (node_y_q),
    .cfg_size_x  (size_x_q),
    .cfg_size_y  (size_y_q),
    .dest_x      (in_data_q[63:60]),
    .dest_y      (in_data_q[59:56]),
    .in_class    (1'b0),
    .out_port    (route_port),
    .out_class   (route_class),
    .route_error (route_error)
  );

  // framing check
  wire can_write = !flit_full_q;
  wire desc_room = !desc_full_q;
  reg  consume;
  reg  write;
  reg  push_desc;
  reg  write_head;
  reg  write_tail;
  reg  write_kill;
  reg  write_fill;
  reg  next_open;
  reg  [3:0] next_left;
  reg  next_kill;
  reg  next_fill;
  reg  next_drop;
  reg  count_packet;
  reg  count_framing;

  always @* begin
    consume = 1'b0;
    write = 1'b0;
    push_desc = 1'b0;
    write_head = 1'b0;
    write_tail = 1'b0;
    write_kill = 1'b0;
    write_fill = 1'b0;
    next_open = open_q;
    next_left = left_q;
    next_kill = kill_q;
    next_fill = fill_q;
    next_drop = drop_q;
    count_packet = 1'b0;
    count_framing = 1'b0;

    if (fill_q) begin
      if (can_write) begin
        write = 1'b1;
        write_fill = 1'b1;
        write_tail = left_q == 4'd1;
        write_kill = left_q == 4'd1;
        next_left = left_q - 4'd1;
        if (left_q == 4'd1) begin
          next_fill = 1'b0;
          next_open = 1'b0;
        end
      end
    end else if (in_valid_q && in_head_q) begin
      if (open_q) begin
        // a head before the stated tail: close the open packet first
        next_fill = 1'b1;
        count_framing = 1'b1;
      end else if (can_write && desc_room) begin
        consume = 1'b1;
        write = 1'b1;
        push_desc = 1'b1;
        write_head = 1'b1;
        count_packet = 1'b1;
        next_drop = 1'b0;
        if (stated_len == 4'd0) begin
          write_tail = 1'b1;
          write_kill = route_error || !in_tail_q;
          next_drop = !in_tail_q;
          count_framing = !in_tail_q;
        end else begin
          next_open = 1'b1;
          next_left = stated_len;
          next_kill = route_error;
          next_fill = in_tail_q;
          count_framing = in_tail_q;
        end
      end
    end else if (in_valid_q && open_q) begin
      if (can_write) begin
        consume = 1'b1;
        write = 1'b1;
        next_left = left_q - 4'd1;
        if (left_q == 4'd1) begin
          write_tail = 1'b1;
          write_kill = kill_q || !in_tail_q;
          next_open = 1'b0;
          next_drop = !in_tail_q;
          count_framing = !in_tail_q;
        end else begin
          next_fill = in_tail_q;
          count_framing = in_tail_q;
        end
      end
    end else if (in_valid_q) begin
      // no head where one is due: drop up to the tail, one fault per packet
      consume = 1'b1;
      next_drop = !in_tail_q;
      count_framing = !drop_q;
    end
  end

  assign inj_ready = enable_q && (!in_valid_q || consume);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      open_q <= 1'b0;
      left_q <= 4'd0;
      kill_q <= 1'b0;
      fill_q <= 1'b0;
      drop_q <= 1'b0;
      ev_packet <= 1'b0;
      ev_framing <= 1'b0;
      ev_route_error <= 1'b0;
    end else begin
      if (inj_valid && inj_ready)
        in_valid_q <= 1'b1;
      else if (consume)
        in_valid_q <= 1'b0;
      open_q <= next_open;
      left_q <= next_left;
      kill_q <= next_kill;
      fill_q <= next_fill;
      drop_q <= next_drop;
      ev_packet <= count_packet;
      ev_framing <= count_framing;
      ev_route_error <= count_packet && route_error;
    end
  end

  // the input register takes the pins whenever it is ready, so its enable waits for no inj_valid
  always @(posedge clk) begin
    if (inj_ready) begin
      in_data_q <= inj_data;
      in_head_q <= inj_head;
      in_tail_q <= inj_tail;
    end
  end

  // queues, shifted towards entry 0, so that the head flit and the presented descriptors leave
  // registers; local full flags keep the ready logic off the counts that the allocator reads
  wire       pop = grant;
  wire       pop_desc = grant && flit_tail_q[0];
  wire [2:0] flit_place = pop ? flit_count_q - 3'd1 : flit_count_q;
  wire [2:0] desc_place = pop_desc ? desc_count_q - 3'd1 : desc_count_q;
  wire [2:0] flit_count_next = flit_count_q + {2'd0, write} - {2'd0, pop};
  wire [2:0] desc_count_next = desc_count_q + {2'd0, push_desc} - {2'd0, pop_desc};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_count_q <= 3'd0;
      desc_count_q <= 3'd0;
      flit_full_q <= 1'b0;
      desc_full_q <= 1'b0;
    end else begin
      flit_count_q <= flit_count_next;
      desc_count_q <= desc_count_next;
      flit_full_q <= flit_count_next == DEPTH;
      desc_full_q <= desc_count_next == DEPTH;
    end
  end

  // Every entry takes the incoming word when it is the first free one and the next entry's on a pop,
  // whether a flit is written or not, so that the 64-bit enables wait for no framing decision; the
  // counts say which entries hold flits.
  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire        flit_in = flit_place == entry;
      wire        desc_in = desc_place == entry;
      wire [63:0] flit_data_next;
      wire [2:0]  flit_flags_next;
      wire [7:0]  desc_next;

      if (entry + 1 < DEPTH) begin : g_shift
        assign flit_data_next = flit_data_q[(entry+1)*64 +: 64];
        assign flit_flags_next = {flit_head_q[entry+1], flit_tail_q[entry+1], flit_kill_q[entry+1]};
        assign desc_next = {desc_port_q[(entry+1)*3 +: 3], desc_class_q[entry+1], desc_len_q[(entry+1)*4 +: 4]};
      end else begin : g_last
        assign flit_data_next = 64'd0;
        assign flit_flags_next = 3'd0;
        assign desc_next = 8'd0;
      end

      always @(posedge clk) begin
        if (flit_in) begin
          flit_data_q[entry*64 +: 64] <= write_fill ? 64'd0 : in_data_q;
          {flit_head_q[entry], flit_tail_q[entry], flit_kill_q[entry]} <= {write_head, write_tail, write_kill};
        end else if (pop) begin
          flit_data_q[entry*64 +: 64] <= flit_data_next;
          {flit_head_q[entry], flit_tail_q[entry], flit_kill_q[entry]} <= flit_flags_next;
        end
        if (desc_in) begin
          {desc_port_q[entry*3 +: 3], desc_class_q[entry], desc_len_q[entry*4 +: 4]} <= {route_port, route_class, stated_len};
        end else if (pop_desc) begin
          {desc_port_q[entry*3 +: 3], desc_class_q[entry], desc_len_q[entry*4 +: 4]} <= desc_next;
        end
      end
    end
  endgenerate

  // presented like a partition input with one VC
  assign req_valid = {desc_count_q > 3'd1, desc_count_q != 3'd0};
  assign req_port = desc_port_q[5:0];
  assign req_class = desc_class_q[1:0];
  assign req_len = desc_len_q[7:0];
  assign flits = flit_count_q;

  assign head_data = flit_data_q[63:0];
  assign head_head = flit_head_q[0];
  assign head_tail = flit_tail_q[0];
  assign head_kill = flit_kill_q[0];

  assign idle = !in_valid_q && !open_q && !fill_q && flit_count_q == 3'd0;

endmodule
