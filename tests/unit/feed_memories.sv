// Write buffer memory models for the feed proof

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

// Keep the word of one watched address, which starts free and never changes,
// so that a property proved for it holds for every address. A read of any
// other address returns a free word. The read data holds between reads, and a
// read in the cycle of a write to the same address returns the old word, as
// in the kit's model.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [5:0]  watched;
  logic [63:0] watched_word;
  logic [63:0] other_word;

  always_ff @(posedge wclk) begin
    watched <= watched;
    if (wen_in && waddr_in == watched) begin
      watched_word <= (watched_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == watched) ? watched_word : other_word;
    end
  end

endmodule
