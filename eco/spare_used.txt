# Spares that a change has taken, one instance name a line. None is used yet.
