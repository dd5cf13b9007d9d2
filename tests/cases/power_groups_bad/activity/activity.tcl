set "::so::activity(u_intake.u_map.u_macro.ce_in)" {1.43329e+07 0.773863}
set "::so::activity(u_intake.u_map.u_macro.clk)" {2.39808e+09 0.5}
