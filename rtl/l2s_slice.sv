// Gorget-L2S slice top

module l2s_slice (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic [95:0]  scan_in,
  output logic [95:0]  scan_out,

  // Upstream port 0
  input  logic         up0_req_valid,
  output logic         up0_req_ready,
  input  logic [47:0]  up0_req_addr,
  input  logic [1:0]   up0_req_opcode,
  input  logic [7:0]   up0_req_id,
  input  logic [255:0] up0_req_data,
  input  logic [31:0]  up0_req_mask,
  output logic         up0_rsp_valid,
  input  logic         up0_rsp_ready,
  output logic [1:0]   up0_rsp_opcode,
  output logic [7:0]   up0_rsp_id,
  output logic [255:0] up0_rsp_data,

  // Upstream port 1
  input  logic         up1_req_valid,
  output logic         up1_req_ready,
  input  logic [47:0]  up1_req_addr,
  input  logic [1:0]   up1_req_opcode,
  input  logic [7:0]   up1_req_id,
  input  logic [255:0] up1_req_data,
  input  logic [31:0]  up1_req_mask,
  output logic         up1_rsp_valid,
  input  logic         up1_rsp_ready,
  output logic [1:0]   up1_rsp_opcode,
  output logic [7:0]   up1_rsp_id,
  output logic [255:0] up1_rsp_data,

  // Upstream port 2
  input  logic         up2_req_valid,
  output logic         up2_req_ready,
  input  logic [47:0]  up2_req_addr,
  input  logic [1:0]   up2_req_opcode,
  input  logic [7:0]   up2_req_id,
  input  logic [255:0] up2_req_data,
  input  logic [31:0]  up2_req_mask,
  output logic         up2_rsp_valid,
  input  logic         up2_rsp_ready,
  output logic [1:0]   up2_rsp_opcode,
  output logic [7:0]   up2_rsp_id,
  output logic [255:0] up2_rsp_data,

  // Upstream port 3
  input  logic         up3_req_valid,
  output logic         up3_req_ready,
  input  logic [47:0]  up3_req_addr,
  input  logic [1:0]   up3_req_opcode,
  input  logic [7:0]   up3_req_id,
  input  logic [255:0] up3_req_data,
  input  logic [31:0]  up3_req_mask,
  output logic         up3_rsp_valid,
  input  logic         up3_rsp_ready,
  output logic [1:0]   up3_rsp_opcode,
  output logic [7:0]   up3_rsp_id,
  output logic [255:0] up3_rsp_data,

  // Memory side
  output logic         mem_active,
  output logic         mem_req_valid,
  input  logic         mem_req_credit,
  output logic [2:0]   mem_req_opcode,
  output logic [40:0]  mem_req_addr,
  output logic [1:0]   mem_req_sector,
  output logic [6:0]   mem_req_buf,
  output logic         mem_wb_valid,
  input  logic         mem_wb_credit,
  output logic [6:0]   mem_wb_slot,
  output logic [255:0] mem_wb_data,
  input  logic         mem_fill_valid,
  output logic         mem_fill_credit,
  input  logic [4:0]   mem_fill_entry,
  input  logic [1:0]   mem_fill_sector,
  input  logic [2:0]   mem_fill_state,
  input  logic         mem_fill_has_data,
  input  logic [255:0] mem_fill_data,
  input  logic         mem_prb_valid,
  output logic         mem_prb_credit,
  input  logic         mem_prb_inval,
  input  logic [40:0]  mem_prb_addr,
  input  logic [3:0]   mem_prb_sectors,
  input  logic [7:0]   mem_prb_id,
  output logic         mem_prs_valid,
  input  logic         mem_prs_credit,
  output logic [7:0]   mem_prs_id,
  output logic [11:0]  mem_prs_state,
  output logic [3:0]   mem_prs_data,
  output logic [6:0]   mem_prs_slot,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int ERROR_FLAGS = 1;
  localparam int STATUS_WIDTH = 5 * 32 + ERROR_FLAGS + 2;

  // Reset synchronizers
  logic core_rst_n_sync;
  logic core_rst_n_early;
  logic fabric_rst_n_sync;

  l2s_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_n_sync  (core_rst_n_sync),
    .rst_n_early (core_rst_n_early),
    .ready       ()
  );

  // The fabric synchronizer's own flop drives hreadyout, low from the assertion
  l2s_reset_sync #(.READY_OUTPUT(1'b1)) u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n_in   (fabric_rst_n),
    .rst_n_sync  (fabric_rst_n_sync),
    .rst_n_early (),
    .ready       (ahb_hreadyout)
  );

  // Upstream pins as arrays
  logic [3:0]   port_req_valid;
  logic [3:0]   port_req_ready;
  logic [47:0]  port_req_addr   [4];
  logic [1:0]   port_req_opcode [4];
  logic [7:0]   port_req_id     [4];
  logic [255:0] port_req_data   [4];
  logic [31:0]  port_req_mask   [4];
  logic [3:0]   port_rsp_valid;
  logic [3:0]   port_rsp_ready;
  logic [1:0]   port_rsp_opcode [4];
  logic [7:0]   port_rsp_id     [4];
  logic [255:0] port_rsp_data   [4];

  assign port_req_valid[0]  = up0_req_valid;
  assign up0_req_ready       = port_req_ready[0];
  assign port_req_addr[0]   = up0_req_addr;
  assign port_req_opcode[0] = up0_req_opcode;
  assign port_req_id[0]     = up0_req_id;
  assign port_req_data[0]   = up0_req_data;
  assign port_req_mask[0]   = up0_req_mask;
  assign up0_rsp_valid       = port_rsp_valid[0];
  assign port_rsp_ready[0]  = up0_rsp_ready;
  assign up0_rsp_opcode      = port_rsp_opcode[0];
  assign up0_rsp_id          = port_rsp_id[0];
  assign up0_rsp_data        = port_rsp_data[0];

  assign port_req_valid[1]  = up1_req_valid;
  assign up1_req_ready       = port_req_ready[1];
  assign port_req_addr[1]   = up1_req_addr;
  assign port_req_opcode[1] = up1_req_opcode;
  assign port_req_id[1]     = up1_req_id;
  assign port_req_data[1]   = up1_req_data;
  assign port_req_mask[1]   = up1_req_mask;
  assign up1_rsp_valid       = port_rsp_valid[1];
  assign port_rsp_ready[1]  = up1_rsp_ready;
  assign up1_rsp_opcode      = port_rsp_opcode[1];
  assign up1_rsp_id          = port_rsp_id[1];
  assign up1_rsp_data        = port_rsp_data[1];

  assign port_req_valid[2]  = up2_req_valid;
  assign up2_req_ready       = port_req_ready[2];
  assign port_req_addr[2]   = up2_req_addr;
  assign port_req_opcode[2] = up2_req_opcode;
  assign port_req_id[2]     = up2_req_id;
  assign port_req_data[2]   = up2_req_data;
  assign port_req_mask[2]   = up2_req_mask;
  assign up2_rsp_valid       = port_rsp_valid[2];
  assign port_rsp_ready[2]  = up2_rsp_ready;
  assign up2_rsp_opcode      = port_rsp_opcode[2];
  assign up2_rsp_id          = port_rsp_id[2];
  assign up2_rsp_data        = port_rsp_data[2];

  assign port_req_valid[3]  = up3_req_valid;
  assign up3_req_ready       = port_req_ready[3];
  assign port_req_addr[3]   = up3_req_addr;
  assign port_req_opcode[3] = up3_req_opcode;
  assign port_req_id[3]     = up3_req_id;
  assign port_req_data[3]   = up3_req_data;
  assign port_req_mask[3]   = up3_req_mask;
  assign up3_rsp_valid       = port_rsp_valid[3];
  assign port_rsp_ready[3]  = up3_rsp_ready;
  assign up3_rsp_opcode      = port_rsp_opcode[3];
  assign up3_rsp_id          = port_rsp_id[3];
  assign up3_rsp_data        = port_rsp_data[3];

  // Bank signals
  logic [3:0]   bank_req_valid;
  logic [3:0]   bank_req_ready;
  logic [1:0]   bank_req_port    [4];
  logic [7:0]   bank_req_id      [4];
  logic [3:0]   bank_req_write;
  logic [42:0]  bank_req_addr    [4];
  logic [255:0] bank_req_data    [4];
  logic [31:0]  bank_req_mask    [4];
  logic [3:0]   home_valid;
  logic [3:0]   home_ready;
  logic [3:0]   home_probe;
  logic [4:0]   home_txn         [4];
  logic [1:0]   home_sector      [4];
  logic [2:0]   home_state       [4];
  logic [31:0]  home_mask        [4];
  logic [255:0] home_data        [4];
  logic [3:0]   home_prb_inval;
  logic [40:0]  home_prb_addr    [4];
  logic [3:0]   home_prb_sectors [4];
  logic [7:0]   home_prb_id      [4];
  logic [3:0]   slot_free;
  logic [4:0]   slot_index       [4];
  logic [3:0]   bank_rsp_valid;
  logic [3:0]   bank_rsp_ready;
  logic [1:0]   bank_rsp_port    [4];
  logic [7:0]   bank_rsp_id      [4];
  logic [3:0]   bank_rsp_write;
  logic [255:0] bank_rsp_data    [4];
  logic [3:0]   bank_buf_valid;
  logic [3:0]   bank_buf_ready;
  logic [3:0]   bank_buf_wb;
  logic [4:0]   bank_buf_index   [4];
  logic [31:0]  bank_buf_mask    [4];
  logic [255:0] bank_buf_data    [4];
  logic [3:0]   bank_prb_valid;
  logic [3:0]   bank_prb_ready;
  logic [7:0]   bank_prb_id      [4];
  logic [11:0]  bank_prb_state   [4];
  logic [3:0]   bank_prb_data    [4];
  logic [3:0]   bank_mreq_valid;
  logic [3:0]   bank_mreq_ready;
  logic [2:0]   bank_mreq_opcode [4];
  logic [40:0]  bank_mreq_addr   [4];
  logic [1:0]   bank_mreq_sector [4];
  logic [4:0]   bank_mreq_buf    [4];
  logic [4:0]   bank_mreq_txn    [4];

  // Upstream ports, opened in the same cycle as mem_active
  logic         active;
  logic         opening;
  logic         port_open;

  // Close the ports one edge before the synchronous reset acts
  assign port_open = opening & core_rst_n_early;
  logic [3:0]   head_valid;
  logic [1:0]   head_bank  [4];
  logic [7:0]   head_id    [4];
  logic         head_write [4];
  logic [42:0]  head_addr  [4];
  logic [255:0] head_data  [4];
  logic [31:0]  head_mask  [4];
  logic [3:0]   head_taken;
  logic [3:0]   error_valid;
  logic [7:0]   error_id   [4];
  logic [3:0]   error_taken;
  logic [3:0]   xbar_valid;
  logic [1:0]   xbar_opcode [4];
  logic [7:0]   xbar_id     [4];
  logic [255:0] xbar_data   [4];
  logic [3:0]   xbar_ready;
  logic [3:0]   request_event;
  logic [3:0]   illegal_event;
  logic [3:0]   port_ready_state;

  for (genvar p = 0; p < 4; p++) begin : g_port
    l2s_up_port u_port (
      .clk           (core_clk),
      .rst_n         (core_rst_n_sync),
      .scan_en       (scan_en),
      .open          (port_open),
      .up_req_valid  (port_req_valid[p]),
      .up_req_ready  (port_req_ready[p]),
      .up_req_addr   (port_req_addr[p]),
      .up_req_opcode (port_req_opcode[p]),
      .up_req_id     (port_req_id[p]),
      .up_req_data   (port_req_data[p]),
      .up_req_mask   (port_req_mask[p]),
      .up_rsp_valid  (port_rsp_valid[p]),
      .up_rsp_ready  (port_rsp_ready[p]),
      .up_rsp_opcode (port_rsp_opcode[p]),
      .up_rsp_id     (port_rsp_id[p]),
      .up_rsp_data   (port_rsp_data[p]),
      .head_valid    (head_valid[p]),
      .head_bank     (head_bank[p]),
      .head_id       (head_id[p]),
      .head_write    (head_write[p]),
      .head_addr     (head_addr[p]),
      .head_data     (head_data[p]),
      .head_mask     (head_mask[p]),
      .head_taken    (head_taken[p]),
      .error_valid   (error_valid[p]),
      .error_id      (error_id[p]),
      .error_taken   (error_taken[p]),
      .in_valid      (xbar_valid[p]),
      .in_opcode     (xbar_opcode[p]),
      .in_id         (xbar_id[p]),
      .in_data       (xbar_data[p]),
      .in_ready      (xbar_ready[p]),
      .request_event (request_event[p]),
      .illegal_event (illegal_event[p]),
      .ready_state   (port_ready_state[p])
    );
  end

  // Request crossbar, one register per bank
  logic [3:0] head_grant [4];

  for (genvar b = 0; b < 4; b++) begin : g_req_xbar
    logic [3:0] head_request;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign head_request[p] = head_valid[p] & (head_bank[p] == 2'(b));
    end

    l2s_req_xbar #(.BANK(b)) u_req_xbar (
      .clk          (core_clk),
      .rst_n        (core_rst_n_sync),
      .scan_en      (scan_en),
      .head_request (head_request),
      .head_id      (head_id),
      .head_write   (head_write),
      .head_addr    (head_addr),
      .head_data    (head_data),
      .head_mask    (head_mask),
      .head_grant   (head_grant[b]),
      .req_valid    (bank_req_valid[b]),
      .req_ready    (bank_req_ready[b]),
      .req_port     (bank_req_port[b]),
      .req_id       (bank_req_id[b]),
      .req_write    (bank_req_write[b]),
      .req_addr     (bank_req_addr[b]),
      .req_data     (bank_req_data[b]),
      .req_mask     (bank_req_mask[b])
    );
  end

  assign head_taken = head_grant[0] | head_grant[1] | head_grant[2] | head_grant[3];

  // Banks
  l2s_bank u_bank0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0]),
    .req_valid        (bank_req_valid[0]),
    .req_ready        (bank_req_ready[0]),
    .req_port         (bank_req_port[0]),
    .req_id           (bank_req_id[0]),
    .req_write        (bank_req_write[0]),
    .req_addr         (bank_req_addr[0]),
    .req_data         (bank_req_data[0]),
    .req_mask         (bank_req_mask[0]),
    .home_valid       (home_valid[0]),
    .home_ready       (home_ready[0]),
    .home_probe       (home_probe[0]),
    .home_txn         (home_txn[0]),
    .home_sector      (home_sector[0]),
    .home_state       (home_state[0]),
    .home_mask        (home_mask[0]),
    .home_data        (home_data[0]),
    .home_prb_inval   (home_prb_inval[0]),
    .home_prb_addr    (home_prb_addr[0]),
    .home_prb_sectors (home_prb_sectors[0]),
    .home_prb_id      (home_prb_id[0]),
    .home_slot_free   (slot_free[0]),
    .home_slot_index  (slot_index[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_ready        (bank_rsp_ready[0]),
    .rsp_port         (bank_rsp_port[0]),
    .rsp_id           (bank_rsp_id[0]),
    .rsp_write        (bank_rsp_write[0]),
    .rsp_data         (bank_rsp_data[0]),
    .rsp_buf_valid    (bank_buf_valid[0]),
    .rsp_buf_ready    (bank_buf_ready[0]),
    .rsp_buf_wb       (bank_buf_wb[0]),
    .rsp_buf_index    (bank_buf_index[0]),
    .rsp_buf_mask     (bank_buf_mask[0]),
    .rsp_buf_data     (bank_buf_data[0]),
    .rsp_prb_valid    (bank_prb_valid[0]),
    .rsp_prb_ready    (bank_prb_ready[0]),
    .rsp_prb_id       (bank_prb_id[0]),
    .rsp_prb_state    (bank_prb_state[0]),
    .rsp_prb_data     (bank_prb_data[0]),
    .mreq_valid       (bank_mreq_valid[0]),
    .mreq_ready       (bank_mreq_ready[0]),
    .mreq_opcode      (bank_mreq_opcode[0]),
    .mreq_addr        (bank_mreq_addr[0]),
    .mreq_sector      (bank_mreq_sector[0]),
    .mreq_buf         (bank_mreq_buf[0]),
    .mreq_txn         (bank_mreq_txn[0])
  );

  l2s_bank u_bank1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .req_valid        (bank_req_valid[1]),
    .req_ready        (bank_req_ready[1]),
    .req_port         (bank_req_port[1]),
    .req_id           (bank_req_id[1]),
    .req_write        (bank_req_write[1]),
    .req_addr         (bank_req_addr[1]),
    .req_data         (bank_req_data[1]),
    .req_mask         (bank_req_mask[1]),
    .home_valid       (home_valid[1]),
    .home_ready       (home_ready[1]),
    .home_probe       (home_probe[1]),
    .home_txn         (home_txn[1]),
    .home_sector      (home_sector[1]),
    .home_state       (home_state[1]),
    .home_mask        (home_mask[1]),
    .home_data        (home_data[1]),
    .home_prb_inval   (home_prb_inval[1]),
    .home_prb_addr    (home_prb_addr[1]),
    .home_prb_sectors (home_prb_sectors[1]),
    .home_prb_id      (home_prb_id[1]),
    .home_slot_free   (slot_free[1]),
    .home_slot_index  (slot_index[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_ready        (bank_rsp_ready[1]),
    .rsp_port         (bank_rsp_port[1]),
    .rsp_id           (bank_rsp_id[1]),
    .rsp_write        (bank_rsp_write[1]),
    .rsp_data         (bank_rsp_data[1]),
    .rsp_buf_valid    (bank_buf_valid[1]),
    .rsp_buf_ready    (bank_buf_ready[1]),
    .rsp_buf_wb       (bank_buf_wb[1]),
    .rsp_buf_index    (bank_buf_index[1]),
    .rsp_buf_mask     (bank_buf_mask[1]),
    .rsp_buf_data     (bank_buf_data[1]),
    .rsp_prb_valid    (bank_prb_valid[1]),
    .rsp_prb_ready    (bank_prb_ready[1]),
    .rsp_prb_id       (bank_prb_id[1]),
    .rsp_prb_state    (bank_prb_state[1]),
    .rsp_prb_data     (bank_prb_data[1]),
    .mreq_valid       (bank_mreq_valid[1]),
    .mreq_ready       (bank_mreq_ready[1]),
    .mreq_opcode      (bank_mreq_opcode[1]),
    .mreq_addr        (bank_mreq_addr[1]),
    .mreq_sector      (bank_mreq_sector[1]),
    .mreq_buf         (bank_mreq_buf[1]),
    .mreq_txn         (bank_mreq_txn[1])
  );

  l2s_bank u_bank2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .req_valid        (bank_req_valid[2]),
    .req_ready        (bank_req_ready[2]),
    .req_port         (bank_req_port[2]),
    .req_id           (bank_req_id[2]),
    .req_write        (bank_req_write[2]),
    .req_addr         (bank_req_addr[2]),
    .req_data         (bank_req_data[2]),
    .req_mask         (bank_req_mask[2]),
    .home_valid       (home_valid[2]),
    .home_ready       (home_ready[2]),
    .home_probe       (home_probe[2]),
    .home_txn         (home_txn[2]),
    .home_sector      (home_sector[2]),
    .home_state       (home_state[2]),
    .home_mask        (home_mask[2]),
    .home_data        (home_data[2]),
    .home_prb_inval   (home_prb_inval[2]),
    .home_prb_addr    (home_prb_addr[2]),
    .home_prb_sectors (home_prb_sectors[2]),
    .home_prb_id      (home_prb_id[2]),
    .home_slot_free   (slot_free[2]),
    .home_slot_index  (slot_index[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_ready        (bank_rsp_ready[2]),
    .rsp_port         (bank_rsp_port[2]),
    .rsp_id           (bank_rsp_id[2]),
    .rsp_write        (bank_rsp_write[2]),
    .rsp_data         (bank_rsp_data[2]),
    .rsp_buf_valid    (bank_buf_valid[2]),
    .rsp_buf_ready    (bank_buf_ready[2]),
    .rsp_buf_wb       (bank_buf_wb[2]),
    .rsp_buf_index    (bank_buf_index[2]),
    .rsp_buf_mask     (bank_buf_mask[2]),
    .rsp_buf_data     (bank_buf_data[2]),
    .rsp_prb_valid    (bank_prb_valid[2]),
    .rsp_prb_ready    (bank_prb_ready[2]),
    .rsp_prb_id       (bank_prb_id[2]),
    .rsp_prb_state    (bank_prb_state[2]),
    .rsp_prb_data     (bank_prb_data[2]),
    .mreq_valid       (bank_mreq_valid[2]),
    .mreq_ready       (bank_mreq_ready[2]),
    .mreq_opcode      (bank_mreq_opcode[2]),
    .mreq_addr        (bank_mreq_addr[2]),
    .mreq_sector      (bank_mreq_sector[2]),
    .mreq_buf         (bank_mreq_buf[2]),
    .mreq_txn         (bank_mreq_txn[2])
  );

  l2s_bank u_bank3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .req_valid        (bank_req_valid[3]),
    .req_ready        (bank_req_ready[3]),
    .req_port         (bank_req_port[3]),
    .req_id           (bank_req_id[3]),
    .req_write        (bank_req_write[3]),
    .req_addr         (bank_req_addr[3]),
    .req_data         (bank_req_data[3]),
    .req_mask         (bank_req_mask[3]),
    .home_valid       (home_valid[3]),
    .home_ready       (home_ready[3]),
    .home_probe       (home_probe[3]),
    .home_txn         (home_txn[3]),
    .home_sector      (home_sector[3]),
    .home_state       (home_state[3]),
    .home_mask        (home_mask[3]),
    .home_data        (home_data[3]),
    .home_prb_inval   (home_prb_inval[3]),
    .home_prb_addr    (home_prb_addr[3]),
    .home_prb_sectors (home_prb_sectors[3]),
    .home_prb_id      (home_prb_id[3]),
    .home_slot_free   (slot_free[3]),
    .home_slot_index  (slot_index[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_ready        (bank_rsp_ready[3]),
    .rsp_port         (bank_rsp_port[3]),
    .rsp_id           (bank_rsp_id[3]),
    .rsp_write        (bank_rsp_write[3]),
    .rsp_data         (bank_rsp_data[3]),
    .rsp_buf_valid    (bank_buf_valid[3]),
    .rsp_buf_ready    (bank_buf_ready[3]),
    .rsp_buf_wb       (bank_buf_wb[3]),
    .rsp_buf_index    (bank_buf_index[3]),
    .rsp_buf_mask     (bank_buf_mask[3]),
    .rsp_buf_data     (bank_buf_data[3]),
    .rsp_prb_valid    (bank_prb_valid[3]),
    .rsp_prb_ready    (bank_prb_ready[3]),
    .rsp_prb_id       (bank_prb_id[3]),
    .rsp_prb_state    (bank_prb_state[3]),
    .rsp_prb_data     (bank_prb_data[3]),
    .mreq_valid       (bank_mreq_valid[3]),
    .mreq_ready       (bank_mreq_ready[3]),
    .mreq_opcode      (bank_mreq_opcode[3]),
    .mreq_addr        (bank_mreq_addr[3]),
    .mreq_sector      (bank_mreq_sector[3]),
    .mreq_buf         (bank_mreq_buf[3]),
    .mreq_txn         (bank_mreq_txn[3])
  );

  // Arrival buffers at the spine. Every bank output that the top uses lands
  // in a flop next to the bank's pins, and every ready into a bank is a flop.
  logic [3:0]   spine_rsp_valid;
  logic [3:0]   spine_rsp_ready;
  logic [1:0]   spine_rsp_port    [4];
  logic [7:0]   spine_rsp_id      [4];
  logic [3:0]   spine_rsp_write;
  logic [255:0] spine_rsp_data    [4];
  logic [3:0]   spine_buf_valid;
  logic [3:0]   spine_buf_ready;
  logic [3:0]   spine_buf_wb;
  logic [4:0]   spine_buf_index   [4];
  logic [31:0]  spine_buf_mask    [4];
  logic [255:0] spine_buf_data    [4];
  logic [3:0]   spine_prb_valid;
  logic [3:0]   spine_prb_ready;
  logic [7:0]   spine_prb_id      [4];
  logic [11:0]  spine_prb_state   [4];
  logic [3:0]   spine_prb_data    [4];
  logic [3:0]   spine_mreq_valid;
  logic [3:0]   spine_mreq_ready;
  logic [2:0]   spine_mreq_opcode [4];
  logic [40:0]  spine_mreq_addr   [4];
  logic [1:0]   spine_mreq_sector [4];
  logic [4:0]   spine_mreq_buf    [4];
  logic [4:0]   spine_mreq_txn    [4];

  for (genvar b = 0; b < 4; b++) begin : g_arrival
    l2s_skid_buffer #(.WIDTH(267)) u_rsp_arrival (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .in_valid  (bank_rsp_valid[b]),
      .in_ready  (bank_rsp_ready[b]),
      .in_data   ({bank_rsp_port[b], bank_rsp_id[b], bank_rsp_write[b], bank_rsp_data[b]}),
      .out_valid (spine_rsp_valid[b]),
      .out_ready (spine_rsp_ready[b]),
      .out_data  ({spine_rsp_port[b], spine_rsp_id[b], spine_rsp_write[b], spine_rsp_data[b]})
    );

    l2s_skid_buffer #(.WIDTH(294)) u_buf_arrival (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .in_valid  (bank_buf_valid[b]),
      .in_ready  (bank_buf_ready[b]),
      .in_data   ({bank_buf_wb[b], bank_buf_index[b], bank_buf_mask[b], bank_buf_data[b]}),
      .out_valid (spine_buf_valid[b]),
      .out_ready (spine_buf_ready[b]),
      .out_data  ({spine_buf_wb[b], spine_buf_index[b], spine_buf_mask[b], spine_buf_data[b]})
    );

    l2s_skid_buffer #(.WIDTH(24)) u_prb_arrival (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .in_valid  (bank_prb_valid[b]),
      .in_ready  (bank_prb_ready[b]),
      .in_data   ({bank_prb_id[b], bank_prb_state[b], bank_prb_data[b]}),
      .out_valid (spine_prb_valid[b]),
      .out_ready (spine_prb_ready[b]),
      .out_data  ({spine_prb_id[b], spine_prb_state[b], spine_prb_data[b]})
    );

    l2s_skid_buffer #(.WIDTH(56)) u_mreq_arrival (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .in_valid  (bank_mreq_valid[b]),
      .in_ready  (bank_mreq_ready[b]),
      .in_data   ({bank_mreq_opcode[b], bank_mreq_addr[b], bank_mreq_sector[b], bank_mreq_buf[b], bank_mreq_txn[b]}),
      .out_valid (spine_mreq_valid[b]),
      .out_ready (spine_mreq_ready[b]),
      .out_data  ({spine_mreq_opcode[b], spine_mreq_addr[b], spine_mreq_sector[b], spine_mreq_buf[b], spine_mreq_txn[b]})
    );
  end

  // Response crossbar
  logic         merge_valid;
  logic [4:0]   merge_entry;
  logic [1:0]   merge_sector;
  logic [31:0]  merge_mask;
  logic [255:0] merge_data;
  logic         merge_done;
  logic         wb_valid;
  logic [6:0]   wb_slot;
  logic [255:0] wb_data;
  logic [3:0]   response_event;

  l2s_rsp_xbar u_rsp_xbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .bank_rsp_valid (spine_rsp_valid),
    .bank_rsp_ready (spine_rsp_ready),
    .bank_rsp_port  (spine_rsp_port),
    .bank_rsp_id    (spine_rsp_id),
    .bank_rsp_write (spine_rsp_write),
    .bank_rsp_data  (spine_rsp_data),
    .error_valid    (error_valid),
    .error_id       (error_id),
    .error_taken    (error_taken),
    .port_valid     (xbar_valid),
    .port_opcode    (xbar_opcode),
    .port_id        (xbar_id),
    .port_data      (xbar_data),
    .port_ready     (xbar_ready),
    .bank_buf_valid (spine_buf_valid),
    .bank_buf_ready (spine_buf_ready),
    .bank_buf_wb    (spine_buf_wb),
    .bank_buf_index (spine_buf_index),
    .bank_buf_mask  (spine_buf_mask),
    .bank_buf_data  (spine_buf_data),
    .merge_valid    (merge_valid),
    .merge_entry    (merge_entry),
    .merge_sector   (merge_sector),
    .merge_mask     (merge_mask),
    .merge_data     (merge_data),
    .merge_done     (merge_done),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_data        (wb_data),
    .response_event (response_event)
  );

  // Memory-side port
  logic [3:0]   mreq_hold;
  logic         setup_valid;
  logic [4:0]   setup_entry;
  logic [4:0]   setup_txn;
  logic [1:0]   setup_sector;
  logic         setup_clear_mask;
  logic         fill_valid;
  logic [4:0]   fill_entry;
  logic [1:0]   fill_sector;
  logic [2:0]   fill_state;
  logic         fill_has_data;
  logic [255:0] fill_data;
  logic         probe_valid;
  logic         probe_inval;
  logic [40:0]  probe_addr;
  logic [3:0]   probe_sectors;
  logic [7:0]   probe_id;
  logic [4:0]   fill_return;
  logic [3:0]   probe_return;
  logic         wb_credit_ok;
  logic         wb_issue;
  logic         wb_beat_valid;
  logic [6:0]   wb_beat_slot;
  logic [255:0] wb_beat_data;
  logic         writeback_sent;
  logic [6:0]   writeback_slot;
  logic         answer_sent;
  logic [1:0]   answer_bank;
  logic [3:0]   answer_data;
  logic         memreq_event;
  logic         miss_event;
  logic         fill_event;
  logic         probe_event;

  // Hold a bank's requests while its write data waits in its arrival buffer
  // or for the merge buffer, so that a ReadUnique or Upgrade never overtakes
  // its own write mask. The memory-side port also holds each of them until
  // the answers of the probes that the bank had taken when it offered the
  // request have left, and is told of each offer on the bank's own mreq_
  // handshake.
  for (genvar b = 0; b < 4; b++) begin : g_mreq_hold
    assign mreq_hold[b] = spine_buf_valid[b] | (merge_valid & (merge_entry[4:3] == 2'(b)));
  end

  l2s_mem_port u_mem_port (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .mem_active        (mem_active),
    .mem_req_valid     (mem_req_valid),
    .mem_req_credit    (mem_req_credit),
    .mem_req_opcode    (mem_req_opcode),
    .mem_req_addr      (mem_req_addr),
    .mem_req_sector    (mem_req_sector),
    .mem_req_buf       (mem_req_buf),
    .mem_wb_valid      (mem_wb_valid),
    .mem_wb_credit     (mem_wb_credit),
    .mem_wb_slot       (mem_wb_slot),
    .mem_wb_data       (mem_wb_data),
    .mem_fill_valid    (mem_fill_valid),
    .mem_fill_credit   (mem_fill_credit),
    .mem_fill_entry    (mem_fill_entry),
    .mem_fill_sector   (mem_fill_sector),
    .mem_fill_state    (mem_fill_state),
    .mem_fill_has_data (mem_fill_has_data),
    .mem_fill_data     (mem_fill_data),
    .mem_prb_valid     (mem_prb_valid),
    .mem_prb_credit    (mem_prb_credit),
    .mem_prb_inval     (mem_prb_inval),
    .mem_prb_addr      (mem_prb_addr),
    .mem_prb_sectors   (mem_prb_sectors),
    .mem_prb_id        (mem_prb_id),
    .mem_prs_valid     (mem_prs_valid),
    .mem_prs_credit    (mem_prs_credit),
    .mem_prs_id        (mem_prs_id),
    .mem_prs_state     (mem_prs_state),
    .mem_prs_data      (mem_prs_data),
    .mem_prs_slot      (mem_prs_slot),
    .bank_mreq_valid   (spine_mreq_valid),
    .bank_mreq_ready   (spine_mreq_ready),
    .bank_mreq_opcode  (spine_mreq_opcode),
    .bank_mreq_addr    (spine_mreq_addr),
    .bank_mreq_sector  (spine_mreq_sector),
    .bank_mreq_buf     (spine_mreq_buf),
    .bank_mreq_txn     (spine_mreq_txn),
    .bank_mreq_hold    (mreq_hold),
    .offer_valid       (bank_mreq_valid),
    .offer_ready       (bank_mreq_ready),
    .bank_prb_valid    (spine_prb_valid),
    .bank_prb_ready    (spine_prb_ready),
    .bank_prb_id       (spine_prb_id),
    .bank_prb_state    (spine_prb_state),
    .bank_prb_data     (spine_prb_data),
    .bank_home_ready   (home_ready),
    .setup_valid       (setup_valid),
    .setup_entry       (setup_entry),
    .setup_txn         (setup_txn),
    .setup_sector      (setup_sector),
    .setup_clear_mask  (setup_clear_mask),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_sector       (fill_sector),
    .fill_state        (fill_state),
    .fill_has_data     (fill_has_data),
    .fill_data         (fill_data),
    .probe_valid       (probe_valid),
    .probe_inval       (probe_inval),
    .probe_addr        (probe_addr),
    .probe_sectors     (probe_sectors),
    .probe_id          (probe_id),
    .fill_return       (fill_return),
    .probe_return      (probe_return),
    .fill_credit_hold  (merge_valid & ~merge_done),
    .wb_credit_ok      (wb_credit_ok),
    .wb_issue          (wb_issue),
    .wb_beat_valid     (wb_beat_valid),
    .wb_beat_slot      (wb_beat_slot),
    .wb_beat_data      (wb_beat_data),
    .writeback_sent    (writeback_sent),
    .writeback_slot    (writeback_slot),
    .answer_sent       (answer_sent),
    .answer_bank       (answer_bank),
    .answer_data       (answer_data),
    .active            (active),
    .opening           (opening),
    .memreq_event      (memreq_event),
    .miss_event        (miss_event),
    .fill_event        (fill_event),
    .probe_event       (probe_event)
  );

  // Fill merge buffer
  l2s_merge_buf u_merge_buf (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .setup_valid      (setup_valid),
    .setup_entry      (setup_entry),
    .setup_txn        (setup_txn),
    .setup_sector     (setup_sector),
    .setup_clear_mask (setup_clear_mask),
    .merge_valid      (merge_valid),
    .merge_entry      (merge_entry),
    .merge_sector     (merge_sector),
    .merge_mask       (merge_mask),
    .merge_data       (merge_data),
    .merge_done       (merge_done),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_sector      (fill_sector),
    .fill_state       (fill_state),
    .fill_has_data    (fill_has_data),
    .fill_data        (fill_data),
    .probe_valid      (probe_valid),
    .probe_inval      (probe_inval),
    .probe_addr       (probe_addr),
    .probe_sectors    (probe_sectors),
    .probe_id         (probe_id),
    .home_valid       (home_valid),
    .home_ready       (home_ready),
    .home_probe       (home_probe),
    .home_txn         (home_txn),
    .home_sector      (home_sector),
    .home_state       (home_state),
    .home_mask        (home_mask),
    .home_data        (home_data),
    .home_prb_inval   (home_prb_inval),
    .home_prb_addr    (home_prb_addr),
    .home_prb_sectors (home_prb_sectors),
    .home_prb_id      (home_prb_id),
    .fill_return      (fill_return),
    .probe_return     (probe_return)
  );

  // Writeback buffer
  l2s_wb_buf u_wb_buf (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_data        (wb_data),
    .credit_ok      (wb_credit_ok),
    .issue          (wb_issue),
    .beat_valid     (wb_beat_valid),
    .beat_slot      (wb_beat_slot),
    .beat_data      (wb_beat_data),
    .writeback_sent (writeback_sent),
    .writeback_slot (writeback_slot),
    .answer_sent    (answer_sent),
    .answer_bank    (answer_bank),
    .answer_data    (answer_data),
    .slot_free      (slot_free),
    .slot_index     (slot_index)
  );

  // Counters and error flags
  logic                    count_enable_core;
  logic                    clear_core;
  logic [ERROR_FLAGS-1:0]  clear_mask_core;
  logic [31:0]             requests;
  logic [31:0]             hits;
  logic [31:0]             memreqs;
  logic [31:0]             fills;
  logic [31:0]             probes;
  logic [ERROR_FLAGS-1:0]  errors;
  logic [ERROR_FLAGS-1:0]  error_event;

  assign error_event[0] = |illegal_event;

  l2s_counters #(.ERROR_FLAGS(ERROR_FLAGS)) u_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .count_enable   (count_enable_core),
    .request_event  (request_event),
    .response_event (response_event),
    .miss_event     (miss_event),
    .memreq_event   (memreq_event),
    .fill_event     (fill_event),
    .probe_event    (probe_event),
    .error_event    (error_event),
    .clear          (clear_core),
    .clear_mask     (clear_mask_core),
    .requests       (requests),
    .hits           (hits),
    .memreqs        (memreqs),
    .fills          (fills),
    .probes         (probes),
    .errors         (errors)
  );

  // Status path between the clocks
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_fabric;
  logic                    count_enable_fabric;
  logic [ERROR_FLAGS-1:0]  clear_fabric;
  logic                    clear_taken_fabric;

  assign status_core = {&port_ready_state, active, errors, probes, fills, memreqs, hits, requests};

  l2s_status_sync #(
    .WIDTH       (STATUS_WIDTH),
    .ERROR_FLAGS (ERROR_FLAGS)
  ) u_status_sync (
    .scan_en             (scan_en),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_sync),
    .core_status         (status_core),
    .core_active         (mem_active),
    .core_count_enable   (count_enable_core),
    .core_clear          (clear_core),
    .core_clear_mask     (clear_mask_core),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n_sync),
    .fabric_status       (status_fabric),
    .fabric_count_enable (count_enable_fabric),
    .fabric_clear        (clear_fabric),
    .fabric_clear_taken  (clear_taken_fabric)
  );

  // AHB-Lite registers
  l2s_regs #(.ERROR_FLAGS(ERROR_FLAGS)) u_regs (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n_sync),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .requests      (status_fabric[31:0]),
    .hits          (status_fabric[63:32]),
    .memreqs       (status_fabric[95:64]),
    .fills         (status_fabric[127:96]),
    .probes        (status_fabric[159:128]),
    .errors        (status_fabric[160 +: ERROR_FLAGS]),
    .status        (status_fabric[STATUS_WIDTH-1 -: 2]),
    .count_enable  (count_enable_fabric),
    .clear_pending (clear_fabric),
    .clear_taken   (clear_taken_fabric)
  );

  // The top's own chains are stitched in the layout
  assign scan_out[95:64] = '0;

endmodule
