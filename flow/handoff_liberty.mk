# Timing models of both levels for the hand-off
