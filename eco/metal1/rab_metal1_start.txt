# Start of release 1.3: the routed DEF of the 1.1875 GHz grade (release 1.2) as make rebuilds it
def build/rab_fast/final.def
sha256 6eb2191733161b02a3770fef857c0065d7a54d1e8ea5d65e281495a79950f1f6
threads 8
# SHA-256 of the tool version text in the stage stamps of that build (the versions are in tools/README.rst)
tools 32aa8de2d94e4bf494055fec0273d49672dd448b0843f4dbaf1ba1eadbc228ad
