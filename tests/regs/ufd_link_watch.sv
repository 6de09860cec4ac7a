`timescale 1ns / 1ps

module ufd_link_watch (
  input logic        hclk,
  input logic        clk,
  input logic        rst_n,
  input logic        hreset_n,
  input logic        request,
  input logic [9:0]  bus_addr,
  input logic        bus_write,
  input logic        bus_word,
  input logic [31:0] bus_wdata,
  input logic        request_sync,
  input logic        acknowledge,
  input logic [1:0]  link_state
);

  logic [43:0] issued = '0;
  logic requested = 1'b0;
  logic reset_seen = 1'b0;
  int copies = 0;
  int copies_after_reset = 0;
  int differ = 0;

  // the transfer, taken half an hclk cycle after its request rises
  always @(negedge hclk) begin
    if (request && !requested) begin
      issued = {bus_addr, bus_write, bus_word, bus_wdata};
      reset_seen = 1'b0;
    end
    requested = request;
  end

  // the reset branch of the slave ran at this edge
  always @(posedge hclk)
    if (!hreset_n && requested)
      reset_seen = 1'b1;

  // the copy, at a clk edge in LINK_IDLE with the request seen and no acknowledge
  always @(posedge clk) begin
    if (rst_n && link_state == 2'd0 && !acknowledge && request_sync) begin
      copies++;
      if (reset_seen)
        copies_after_reset++;
      if ({bus_addr, bus_write, bus_word, bus_wdata} !== issued) begin
        differ++;
        $display("%t ERROR link: copy at this clk edge differs from the transfer issued: address 0x%03h write %b word %b data 0x%08h, issued 0x%03h %b %b 0x%08h",
                 $realtime, {bus_addr, 2'b00}, bus_write, bus_word, bus_wdata, {issued[43:34], 2'b00}, issued[33],
                 issued[32], issued[31:0]);
        $error("ufd_link_watch: copy differs from the transfer issued");
      end
    end
  end

  final begin
    $display("link: %0d copies checked, %0d after the reset took hold, %0d differ", copies, copies_after_reset, differ);
    if (copies == 0 || copies_after_reset == 0)
      $error("ufd_link_watch: no copy after the slave's reset took hold");
  end

endmodule

// Bound into the register slave, since the copy of the held transfer into the
// clk side shows at no port. Every copy must equal the transfer as issued.
bind ufd_ahb_regs ufd_link_watch u_link_watch (
  .hclk(hclk),
  .clk(clk),
  .rst_n(rst_n),
  .hreset_n(hreset_n),
  .request(request),
  .bus_addr(bus_addr),
  .bus_write(bus_write),
  .bus_word(bus_word),
  .bus_wdata(bus_wdata),
  .request_sync(request_sync),
  .acknowledge(acknowledge),
  .link_state(link_state)
);
