// Ring stub of the bad spare case, written by make_case.py
module mxe_ring;
  localparam logic [6:0] ADDRESS_REVISION = 7'h03;
endmodule
