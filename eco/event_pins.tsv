# counter	gated pin: the input of its event driver that the all-ones term blocks
u_csr.bad_beats	_42768_/B
u_csr.g_context[0].parity_errors	_48441_/B
u_csr.g_context[1].parity_errors	_46492_/B
u_csr.g_context[2].parity_errors	_45411_/B
u_csr.g_context[3].parity_errors	_45406_/A
u_csr.g_context[4].parity_errors	_44341_/B
u_csr.g_context[5].parity_errors	load_slew131991/A
