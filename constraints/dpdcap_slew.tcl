# data nets
# one tenth of the smp_w period, below the kit's 1.263 ns index, above which its tables have a single
# step to 2.507 ns. the figure is the same in every mode and at every corner, because shift and the
# slower clocks time the same wires and the slow corner gives every net its largest transition.
set_max_transition 0.86 [current_design]

# clock networks
# the sinks' clock-to-output grows with the edge, and a tree's spread of edges acts as skew. at 0.25 ns
# the slow corner's sg13g2_sdfrbpq_1 is 0.086 ns later than at a 0.05 ns edge, a seventh of the 0.6 ns
# skew target. the figure binds at the slow corner, so it is held at every corner. the timer's own slew
# check leaves clock-path limits out, so flat timing measures this one.
set_max_transition -clock_path 0.25 [all_clocks]
