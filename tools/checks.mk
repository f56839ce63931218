# Tools behind the project's own checks in scripts/
# The scripts name no tool; they take the timer and the simulator from these.
export CHECK_TIMER := laypnr
export CHECK_SIM := poppy sim
