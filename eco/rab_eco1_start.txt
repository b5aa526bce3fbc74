# Start of the first ECO: the routed DEF of release 1.0 as make rebuilds it
def build/rab/final.def
sha256 7d5a379fc97520694908cf01416b5a5d8d5ffee3abe69f44e45dd0369b1b2d9a
threads 8
# SHA-256 of the tool version text in every stage stamp of that build (the versions are in tools/README.rst)
tools 32aa8de2d94e4bf494055fec0273d49672dd448b0843f4dbaf1ba1eadbc228ad
