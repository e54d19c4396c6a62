// AHB-Lite register master
module l2s_tb_ahb (
  input  logic        clk,
  input  logic        mem_active,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import l2s_tb_pkg::*;

  register_command command;
  logic [31:0] data;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'd0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Registers that read 0 from a core reset until mem_active rises
  function automatic bit core_side_register(logic [11:0] address);
    return address[11:2] >= REG_STATUS[11:2] && address[11:2] <= REG_PROBES[11:2];
  endfunction

  // Serve queued transfers, address phase then data phase
  always begin
    @(negedge clk);
    if (register_commands.size() > 0 && hreadyout === 1'b1) begin
      command = register_commands.pop_front();
      hsel <= 1;
      haddr <= command.address;
      htrans <= 2'd2;
      hwrite <= command.write;
      hsize <= command.size;
      @(posedge clk);
      if (hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b in the address phase of %h", hreadyout, command.address));
      hsel <= 0;
      htrans <= 2'd0;
      hwrite <= 0;
      haddr <= 12'($urandom);
      hwdata <= command.data;
      @(posedge clk);
      if (hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b in the data phase of %h", hreadyout, command.address));
      if (hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b for %h", hresp, command.address));
      data = hrdata;
      hwdata <= 32'($urandom);
      if (!command.write && $isunknown(data))
        fail($sformatf("register %h reads unknown bits %h", command.address, data));
      if (command.check && data !== command.expected)
        fail($sformatf("register %h (%s) reads %h, expected %h", command.address, command.what, data, command.expected));

      // The registers read 0 only from 8 fabric cycles after a core reset
      // assertion, so a read whose address phase starts earlier may still
      // show the values from before it.
      if (judging && !command.write && core_side_register(command.address) && mem_active === 1'b0 &&
          $realtime - register_period - core_assert_time >= register_reset_delay && data !== '0)
        fail($sformatf("register %h reads %h with mem_active low, expected 0 (%0.3f ns after core_rst_n fell)",
                       command.address, data, $realtime - core_assert_time));
      register_last_read = data;
      registers_completed++;
    end
  end

endmodule
