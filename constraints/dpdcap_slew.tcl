# data nets
# one tenth of the smp_w period, below the kit's 1.263 ns index, above which its tables have a single
# step to 2.507 ns. the figure is the same in every mode and at every corner, because shift and the
# slower clocks time the same wires and the slow corner gives every net its largest transition.
set_max_transition 0.86 [current_design]

# clock networks
# sign-off's clock pin figure at the typical corner, held at every pin of every tree and at every corner
# so that a tree built to it at the slow corner meets it everywhere. the timer's own slew check leaves
# clock-path limits out, so flat timing measures this one.
set_max_transition -clock_path 0.150 [all_clocks]
