# Out-of-context wrapper pins, bank 7
LOCATE COMP "ooc_rst_n" SITE "C4";
IOBUF PORT "ooc_rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "ooc_aligned[0]" SITE "D4";
LOCATE COMP "ooc_aligned[1]" SITE "E4";
LOCATE COMP "ooc_aligned[2]" SITE "F4";
LOCATE COMP "ooc_aligned[3]" SITE "F5";
LOCATE COMP "ooc_aligned[4]" SITE "B1";
LOCATE COMP "ooc_aligned[5]" SITE "C2";
LOCATE COMP "ooc_aligned[6]" SITE "D3";
LOCATE COMP "ooc_aligned[7]" SITE "D2";
LOCATE COMP "ooc_digest[0]" SITE "F3";
LOCATE COMP "ooc_digest[1]" SITE "E3";
LOCATE COMP "ooc_digest[2]" SITE "C1";
LOCATE COMP "ooc_digest[3]" SITE "D1";
LOCATE COMP "ooc_digest[4]" SITE "F2";
LOCATE COMP "ooc_digest[5]" SITE "E1";
LOCATE COMP "ooc_digest[6]" SITE "F1";
LOCATE COMP "ooc_digest[7]" SITE "H1";
IOBUF PORT "ooc_aligned[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_aligned[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "ooc_digest[7]" IO_TYPE=LVCMOS33;
