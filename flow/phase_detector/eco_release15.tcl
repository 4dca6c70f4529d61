# Release 1.5's settings of the top's ECO rounds
# Loop-port clock trim {LOW AIM} in ns: the registers whose clk_dsp midpoint at the slow corner is under LOW on the
# routed layout get buffers until AIM. LOW is 0.05 ns inside the window's lower end of 3.7 ns, for the difference
# between this extraction and sign-off's; AIM leaves each group at least one stage (0.10 to 0.14 ns) above LOW.
set loop_clock_trim {3.75 3.80}
