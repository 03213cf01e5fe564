# Scan definition and IR maps for the hand-off
