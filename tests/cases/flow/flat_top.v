module shama_rtu ();
 rtu_slice u_slice0 ();
 rtu_slice u_slice1 ();
 rtu_slice u_slice2 ();
 rtu_slice u_slice3 ();
 rtu_slice u_slice4 ();
 rtu_slice u_slice5 ();
 rtu_slice u_slice6 ();
 rtu_slice u_slice7 ();
endmodule
