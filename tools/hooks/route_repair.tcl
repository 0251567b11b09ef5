# laypnr's repair_design also buffers nets into and over hardened blocks against coupling
# (RSZ-9972, RSZ-9976), which no limit of the design asks for. At the top's route stage that
# came to 21,853 buffers with no net past a slew, capacitance or fanout limit, so it is turned
# off. The setting is kept in the database, so the ECO stages inherit it.
set_signoff_parts -noise_cures 0
