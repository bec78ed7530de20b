"""Bit-exact reference model of the kamancheh-daq link frame codec and packet stream."""
