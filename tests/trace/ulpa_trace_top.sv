// The testbench with the bubble trace beside it
module ulpa_trace_top;
  ulpa_tb bench ();
  ulpa_bubble_trace trace ();
endmodule
