"""Bit-exact reference model of Eigg-PIMC."""
