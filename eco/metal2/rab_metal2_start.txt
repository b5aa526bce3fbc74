# Start of release 1.4: the routed DEF of release 1.3 as make rebuilds it
def build/rab_metal1/final.def
sha256 4835f2397e5cfd600c1d5261dcdc7b38e7ffcbfc2f1044d27a36560a99b656e4
threads 8
# SHA-256 of the tool version text in the stage stamps of that build (the versions are in tools/README.rst)
tools 32aa8de2d94e4bf494055fec0273d49672dd448b0843f4dbaf1ba1eadbc228ad
