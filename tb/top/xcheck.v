`timescale 1ps / 1ps

module xcheck;

  parameter integer H_TOTAL = 2640;
  parameter integer V_TOTAL = 40;
  parameter integer V_FIRST = 16;
  parameter integer V_LAST = 37;
  parameter real SETTLE_PS = 60.0e6;
  parameter real LIMIT_PS = 3.0e9;
  parameter integer CHECK_LINES = V_FIRST + 3;
  parameter integer CHECK_BUSES = 1;
  parameter real LINK_STOP_PS = 80.0e6;
  parameter integer DUMP_WORDS = 0;

  localparam real SAMPLE_PS = 1.0e6 / 148.5;
  localparam real OSC_PS = 40_000.0;

  reg genlock_clk = 1'b0;
  reg osc_25m = 1'b0;
  reg reset_n = 1'b0;
  reg ref_h = 1'b0;
  reg ref_v = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_mosi = 1'b0;
  reg spi_cs_n = 1'b1;
  reg [3:0] link_clk = 4'd0;
  reg [7:0] link_data = 8'd0;

  wire spi_miso;
  wire [2:0] status;
  wire [19:0] fill_d;
  wire [19:0] key_d;
  wire fill_clk;
  wire key_clk;

  integer errors = 0;
  integer checked = 0;
  reg loaded = 1'b0;
  reg settled = 1'b0;

  dve_top dut (
    .link0_d(link_data), .link1_d(link_data), .link2_d(link_data), .link3_d(link_data),
    .link0_clk(link_clk[0]), .link1_clk(link_clk[1]), .link2_clk(link_clk[2]), .link3_clk(link_clk[3]),
    .genlock_clk(genlock_clk), .ref_h(ref_h), .ref_v(ref_v), .ref_f(1'b0), .osc_25m(osc_25m),
    .reset_n(reset_n), .spi_sck(spi_sck), .spi_mosi(spi_mosi), .spi_cs_n(spi_cs_n), .spi_miso(spi_miso),
    .status(status), .fill_d(fill_d), .fill_clk(fill_clk), .key_d(key_d), .key_clk(key_clk)
  );

  // clocks
  // The link clocks stop once every domain has left reset, because the four-state run of
  // the gearing takes more than half the time otherwise.
  always #(SAMPLE_PS / 2) genlock_clk = !genlock_clk;
  always #(OSC_PS / 2) osc_25m = !osc_25m;
  always #(SAMPLE_PS / 4 + 97) link_clk[0] = $realtime < LINK_STOP_PS && !link_clk[0];
  always #(SAMPLE_PS / 4 + 211) link_clk[1] = $realtime < LINK_STOP_PS && !link_clk[1];
  always #(SAMPLE_PS / 4 + 389) link_clk[2] = $realtime < LINK_STOP_PS && !link_clk[2];
  always #(SAMPLE_PS / 4 + 503) link_clk[3] = $realtime < LINK_STOP_PS && !link_clk[3];

  initial #1_000_000 reset_n = 1'b1;

  // reference timing, changing a quarter sample before the edge that samples it
  integer sample = 0;
  integer line = V_LAST - 34;

  always @(posedge genlock_clk) begin
    sample = sample + 1;
    if (sample == H_TOTAL) begin
      sample = 0;
      line = line == V_TOTAL ? 1 : line + 1;
    end
    #(SAMPLE_PS * 3 / 4);
    ref_h <= sample >= 1920 && sample < 1964;
    if (sample == 1920) ref_v <= line > V_LAST || line < V_FIRST;
  end

  // one register read once the control domain is out of reset
  task transfer(input [31:0] word);
    integer bit_index;
    begin
      spi_cs_n = 1'b0;
      for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = word[bit_index];
        #80_000 spi_sck = 1'b1;
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
          $display("xcheck: spi_miso is %b during a read at %0t ps", spi_miso, $time);
          errors = errors + 1;
        end
        #80_000 spi_sck = 1'b0;
      end
      #80_000 spi_cs_n = 1'b1;
    end
  endtask

  initial begin
    #SETTLE_PS;
    transfer({1'b1, 15'h0000, 16'h0000});
  end

  // checks
  initial #SETTLE_PS settled = 1'b1;

  // timing reference codes on the luma of both buses
  wire [31:0] fill_eav, fill_sav, fill_bad, key_eav, key_sav, key_bad;

  xcheck_codes #(.H_TOTAL(H_TOTAL)) u_fill_codes (
    .clk(genlock_clk), .enable(loaded), .word(fill_d[19:10]), .eav_count(fill_eav), .sav_count(fill_sav),
    .errors(fill_bad)
  );

  xcheck_codes #(.H_TOTAL(H_TOTAL)) u_key_codes (
    .clk(genlock_clk), .enable(loaded), .word(key_d[19:10]), .eav_count(key_eav), .sav_count(key_sav),
    .errors(key_bad)
  );

  always @(posedge genlock_clk) begin
    if (settled && ^{spi_miso, status, fill_clk, key_clk} === 1'bx) begin
      if (errors < 10)
        $display("xcheck: unknown control output at %0t ps: spi_miso %b status %b fill_clk %b key_clk %b", $time,
                 spi_miso, status, fill_clk, key_clk);
      errors = errors + 1;
    end
    if (!loaded && fill_d[19:10] === 10'h3FF && key_d[19:10] === 10'h3FF) begin
      loaded = 1'b1;
      $display("xcheck: first timing reference on the buses at %0t ps", $time);
    end
    if (loaded) begin
      checked = checked + 1;
      if (DUMP_WORDS > 0 && checked <= DUMP_WORDS) $display("xcheck: word %0d fill %h key %h", checked, fill_d, key_d);
      if (CHECK_BUSES && ^{fill_d, key_d} === 1'bx) begin
        if (errors < 10) $display("xcheck: unknown bus value at %0t ps: fill %h key %h", $time, fill_d, key_d);
        errors = errors + 1;
      end
      if (fill_eav == CHECK_LINES || checked > (CHECK_LINES + 1) * H_TOTAL) begin
        if (fill_eav < CHECK_LINES || key_eav < CHECK_LINES || fill_sav < CHECK_LINES - 1 || key_sav < CHECK_LINES - 1)
        begin
          $display("xcheck: only %0d and %0d EAV, %0d and %0d SAV codes in %0d samples", fill_eav, key_eav, fill_sav,
                   key_sav, checked);
          errors = errors + 1;
        end
        errors = errors + fill_bad + key_bad;
        $display("xcheck: %0d samples after the first code, %0d EAV and %0d SAV codes a bus, %0d errors", checked,
                 fill_eav, fill_sav, errors);
        $display("xcheck: %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
      end
    end
  end

  initial begin
    #LIMIT_PS;
    $display("xcheck: the output raster did not load within %0.0f us", LIMIT_PS / 1.0e6);
    $display("xcheck: FAIL");
    $finish;
  end

endmodule

// EAV and SAV codes of one bus: 3FF, 000, 000 and a protected XYZ, EAV a line apart and SAV
// H_TOTAL - 1924 samples after its EAV
module xcheck_codes #(
  parameter integer H_TOTAL = 2640
) (
  input clk,
  input enable,
  input [9:0] word,
  output reg [31:0] eav_count = 0,
  output reg [31:0] sav_count = 0,
  output reg [31:0] errors = 0
);

  reg [9:0] last [0:2];
  integer position = 0;
  integer eav_at = -1;

  function [9:0] xyz(input h, input v);
    xyz = {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  always @(posedge clk)
    if (enable) begin
      position = position + 1;
      if (last[2] === 10'h3FF && last[1] === 10'h000 && last[0] === 10'h000) begin
        if (word !== xyz(word[6], word[7])) begin
          $display("xcheck: bad XYZ %h in %m at %0t ps", word, $time);
          errors = errors + 1;
        end else if (word[6]) begin
          if (eav_at >= 0 && position - eav_at != H_TOTAL) begin
            $display("xcheck: EAV %0d samples after the last in %m", position - eav_at);
            errors = errors + 1;
          end
          eav_at = position;
          eav_count = eav_count + 1;
        end else begin
          if (eav_at >= 0 && position - eav_at != H_TOTAL - 1924) begin
            $display("xcheck: SAV %0d samples after EAV in %m", position - eav_at);
            errors = errors + 1;
          end
          sav_count = sav_count + 1;
        end
      end
      last[2] = last[1];
      last[1] = last[0];
      last[0] = word;
    end

endmodule
