// Tile port recorder

`timescale 1ns / 1ps

module ekf_tile_port_recorder (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [1:0]   scan_in,
  input logic         xbar_valid,
  input logic         xbar_transpose,
  input logic [63:0]  xbar_data,
  input logic         bcast_valid,
  input logic [255:0] bcast_data,
  input logic         cmd_valid,
  input logic [1:0]   cmd_op,
  input logic [19:0]  cmd_arg,
  input logic         cmd_stall,
  input logic         wb_valid,
  input logic [63:0]  wb_data,
  input logic         wb_grant,
  input logic         drain_final
);

  int           trace = 0;
  bit           held = 1'b0;
  logic [351:0] line;
  realtime      taken_at;
  string        scope = $sformatf("%m");

  // open the trace in the one tile that the plusargs name
  initial begin
    string path;
    string tile = "dut.u_tile0";
    string wanted;

    void'($value$plusargs("tile_instance=%s", tile));
    wanted = {tile, ".u_port_recorder"};
    if ($value$plusargs("tile_trace=%s", path) && scope.len() >= wanted.len()
        && scope.substr(scope.len() - wanted.len(), scope.len() - 1) == wanted) begin
      trace = $fopen(path, "w");
      if (trace == 0)
        $error("can't write the tile trace %s", path);
      else
        $display("recording the ports of %s into %s", scope, path);
    end
  end

  // Write each edge's inputs one edge late, with the outputs that the tile then shows. The
  // grant of a line takes the word shown after its edge, since the tile registers the grant.
  always @(posedge clk) begin
    if (trace != 0) begin
      if (held)
        $fdisplay(trace, "%0.3f %h %b %b %h", taken_at, line, wb_valid, drain_final, wb_data);
      taken_at = $realtime;
      line = '0;
      line[0] = cmd_valid;
      line[2:1] = cmd_op;
      line[22:3] = cmd_arg;
      line[23] = cmd_stall;
      line[24] = xbar_valid;
      line[25] = xbar_transpose;
      line[89:26] = xbar_data;
      line[90] = bcast_valid;
      line[346:91] = bcast_data;
      line[347] = wb_grant;
      line[349] = !rst_n;
      line[350] = scan_en || scan_in != 2'b00;
      held = 1'b1;
    end
  end

  final begin
    if (trace != 0)
      $fclose(trace);
  end

endmodule

bind ekf_tile ekf_tile_port_recorder u_port_recorder (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .xbar_valid     (xbar_valid),
  .xbar_transpose (xbar_transpose),
  .xbar_data      (xbar_data),
  .bcast_valid    (bcast_valid),
  .bcast_data     (bcast_data),
  .cmd_valid      (cmd_valid),
  .cmd_op         (cmd_op),
  .cmd_arg        (cmd_arg),
  .cmd_stall      (cmd_stall),
  .wb_valid       (wb_valid),
  .wb_data        (wb_data),
  .wb_grant       (wb_grant),
  .drain_final    (u_drain.at_final)
);
