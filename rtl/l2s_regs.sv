// AHB-Lite registers

module l2s_regs #(
  parameter int ERROR_FLAGS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // AHB-Lite pins
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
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

  // Register the read data in the address phase, so a flop drives the pins.
  // A CTRL write in its data phase is passed on to a read that follows it.
  logic        read_now;
  logic        ctrl_value;
  logic [31:0] read_value;

  assign read_now   = ahb_hready & ahb_hsel & ahb_htrans[1] & ~ahb_hwrite;
  assign ctrl_value = (write_now && word == 10'h001) ? ahb_hwdata[0] : count_enable;

  always_comb begin
    case (ahb_haddr[11:2])
      10'h000: read_value = IDENTIFICATION;
      10'h001: read_value = {31'd0, ctrl_value};
      10'h002: read_value = {30'd0, status};
      10'h003: read_value = 32'(errors);
      10'h004: read_value = requests;
      10'h005: read_value = hits;
      10'h006: read_value = memreqs;
      10'h007: read_value = fills;
      10'h008: read_value = probes;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahb_hrdata <= '0;
    else if (ahb_hready)
      ahb_hrdata <= read_now ? read_value : '0;
  end

  assign ahb_hresp = 1'b0;

endmodule
