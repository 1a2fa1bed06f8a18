fault	first ERROR line of the binning run (extended regular expression)
clear_without_credit	^ERROR edge [0-9]+: parity_error fell after edge [0-9]+, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept \(edge [0-9]+, context 4 holds no ingress credit\)$
clear_before_early_end	^ERROR edge [0-9]+: parity_error fell after edge [0-9]+, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept \(edge [0-9]+, context 5 awaits its early end on the egress\)$
clear_inside_packet	^ERROR edge [0-9]+: parity_error fell after edge [0-9]+, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept \(edge [0-9]+, a beat inside a packet of context 4, not a header\)$
