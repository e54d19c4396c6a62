// AHB-Lite registers

module l2s_regs #(
  parameter int ERROR_FLAGS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_n_async,

  // AHB-Lite pins
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // Snapshot of the core
  input  logic [31:0]            requests,
  input  logic [31:0]            hits,
  input  logic [31:0]            memreqs,
  input  logic [31:0]            fills,
  input  logic [31:0]            probes,
  input  logic [ERROR_FLAGS-1:0] errors,
  input  logic [1:0]             status,

  // Toward the core
  output logic                   count_enable,
  output logic [ERROR_FLAGS-1:0] clear_pending,
  input  logic                   clear_taken
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C32_5301;

  // Capture the address phase
  logic       selected;
  logic       writing;
  logic [9:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else if (ahb_hready) begin
      selected <= ahb_hsel & ahb_htrans[1];
      writing  <= ahb_hwrite;
      word     <= ahb_haddr[11:2];
    end
  end

  // Data phase writes
  logic                   write_now;
  logic [ERROR_FLAGS-1:0] clear_write;

  assign write_now   = selected & writing & ahb_hready;
  assign clear_write = ahb_hwdata[ERROR_FLAGS-1:0] & {ERROR_FLAGS{write_now && word == 10'h003}};

  // Write CTRL
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_enable <= 1'b1;
    else if (write_now && word == 10'h001)
      count_enable <= ahb_hwdata[0];
  end

  // Collect ERROR clears
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_pending <= '0;
    else
      clear_pending <= (clear_pending & ~{ERROR_FLAGS{clear_taken}}) | clear_write;
  end

  // Data phase reads
  always_comb begin
    ahb_hrdata = '0;
    if (selected && !writing) begin
      case (word)
        10'h000: ahb_hrdata = IDENTIFICATION;
        10'h001: ahb_hrdata = {31'd0, count_enable};
        10'h002: ahb_hrdata = {30'd0, status};
        10'h003: ahb_hrdata = 32'(errors);
        10'h004: ahb_hrdata = requests;
        10'h005: ahb_hrdata = hits;
        10'h006: ahb_hrdata = memreqs;
        10'h007: ahb_hrdata = fills;
        10'h008: ahb_hrdata = probes;
        default: ahb_hrdata = '0;
      endcase
    end
  end

  // Hold ready low from the assertion until the synchronized reset releases
  assign ahb_hreadyout = rst_n_async & rst_n;
  assign ahb_hresp     = 1'b0;

endmodule
