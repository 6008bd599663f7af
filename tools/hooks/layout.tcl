# the tree builder spends skew on data paths unless it is bounded
proc tree_skew_options {skew} {
    list -max_skew $skew
}

# mend only the ends below the hold margin, and pad no end that meets it
proc hold_misses_options {} {
    list -hold_missed_only
}

# repair the nets behind ports that case analysis holds, such as scan_en
proc case_port_options {} {
    list -case_ports
}

# setup repair on the paths that fail, without sizing the rest of the block
proc failing_paths_options {} {
    list -few_cells
}
