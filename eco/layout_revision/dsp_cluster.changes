# The layout revision lives in the top's register port, so the cluster keeps its base layout as it is.
