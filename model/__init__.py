"""Bit-exact reference model of the Hasp-FEC decoder tile."""
