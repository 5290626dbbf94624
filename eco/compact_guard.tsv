endpoint	margin_ps
^u_scheduler\.skid\[[0-9]+\]\.beat_held\[[0-9]+\]\$_DFF_P_/D$	17
^u_scheduler\.out_beat\[[0-9]+\]\$_DFF_P_/D$	17
