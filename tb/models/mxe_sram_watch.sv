// SRAM pin activity

`ifndef MXE_SRAM_WATCH_SV
`define MXE_SRAM_WATCH_SV

package mxe_sram_watch;

  // Pins at the last clk edge, by window * 8 + bank and by coefficient buffer
  logic [15:0] bank_read;
  logic [15:0] bank_write;
  logic [15:0][7:0] bank_address;
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic [1:0][7:0] buffer_address;
  int models_seen;

  // Return the digit that follows key in an instance path, or -1 where there is none
  function automatic int number_after(string path, string key);
    byte digit;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        digit = path.getc(i + key.len());
        return digit inside {["0":"9"]} ? int'(digit - "0") : -1;
      end
    end
    return -1;
  endfunction

endpackage

`endif
