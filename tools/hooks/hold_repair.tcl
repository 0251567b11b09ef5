# laypnr's hold repair keeps slack in hand at ends that already meet the hold margin, unless told
# not to. On the top that padding was most of its hold cells: the functional round met the 6 ps
# margin after about 840 of its 6,585 cells. Only ends under the margin are repaired.
set hold_repair_options {-hold_missed_only}
