source constraints/shift.sdc

# aging at 125 C
# The automotive stepping's aging analysis at 125 C asks 60 ps of hold uncertainty where revision A had 40 ps.
set_clock_uncertainty -hold 0.06 [all_clocks]
# The same analysis limits transition on core nets to 1.0 ns, against 1.5 ns in revision A.
set_max_transition 1.0 [current_design]
