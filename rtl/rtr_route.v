module rtr_route (
  input  wire [1:0] cfg_port_id,
  input  wire [3:0] cfg_node_x,
  input  wire [3:0] cfg_node_y,
  input  wire [3:0] cfg_size_x,
  input  wire [3:0] cfg_size_y,
  input  wire [3:0] dest_x,
  input  wire [3:0] dest_y,
  input  wire       in_class,
  output reg  [2:0] out_port,
  output reg        out_class,
  output reg        route_error
);

  // distance in the plus direction, modulo the ring size
  wire [4:0] ring_x = {1'b0, cfg_size_x} + 5'd1;
  wire [4:0] ring_y = {1'b0, cfg_size_y} + 5'd1;
  wire [4:0] diff_x = {1'b0, dest_x} - {1'b0, cfg_node_x};
  wire [4:0] diff_y = {1'b0, dest_y} - {1'b0, cfg_node_y};
  wire [4:0] plus_x = diff_x[4] ? diff_x + ring_x : diff_x;
  wire [4:0] plus_y = diff_y[4] ? diff_y + ring_y : diff_y;

  // the plus direction also wins a tie at half the ring
  wire [5:0] twice_x = {plus_x, 1'b0};
  wire [5:0] twice_y = {plus_y, 1'b0};
  wire go_plus_x = twice_x <= {1'b0, ring_x};
  wire go_plus_y = twice_y <= {1'b0, ring_y};

  // crossing the wrap link of a ring
  wire wrap_x = go_plus_x ? (cfg_node_x == cfg_size_x) : (cfg_node_x == 4'd0);
  wire wrap_y = go_plus_y ? (cfg_node_y == cfg_size_y) : (cfg_node_y == 4'd0);

  // links 0 and 1 are the x ring, 2 and 3 the y ring. A packet keeps its class only straight on, out
  // of the link opposite its input; one that turns back enters the other direction's ring, whose
  // dateline it has not crossed
  wire straight_x = ~cfg_port_id[1] & (go_plus_x == cfg_port_id[0]);
  wire straight_y = cfg_port_id[1] & (go_plus_y == cfg_port_id[0]);

  always @* begin
    route_error = (dest_x > cfg_size_x) | (dest_y > cfg_size_y);
    if (route_error) begin
      out_port = 3'd4;
      out_class = 1'b0;
    end else if (dest_x != cfg_node_x) begin
      out_port = go_plus_x ? 3'd0 : 3'd1;
      out_class = wrap_x | (straight_x & in_class);
    end else if (dest_y != cfg_node_y) begin
      out_port = go_plus_y ? 3'd2 : 3'd3;
      out_class = wrap_y | (straight_y & in_class);
    end else begin
      out_port = 3'd4;
      out_class = 1'b0;
    end
  end

endmodule
