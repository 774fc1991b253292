# Accepted survivors of the LAST_SYMBOL mutants

[[accepted]]
mutant = "guard 'start' stuck at 0"
reason = """
The egress raises the engine's start only after it has counted the previous symbol's done, two cycles after
finish, when the sequencer is back in IDLE. start and active are therefore never high in the same cycle (the
engine asserts this), so the start branch never hides a cycle in which active, finish and processed are all
high, and the new registers load in exactly the same cycles.
"""

[[accepted]]
mutant = "guard 'active' stuck at 1"
reason = """
finish is state == FINISH and active is state != IDLE in the sequencer, so finish implies active and the
update guard finish && processed already holds only while active. The loads are the same in every cycle.
"""
