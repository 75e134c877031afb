# SHA-256 of the routed DEF of release 1.0 without its comment lines, as make base-digest computes it.
# Taken from a build of a clean checkout of the tag v1.0 (f3c57f7).
0d6ccde51af4e65bd36e19b04d5036289513ff90bd7213f22f9e69d766e0216d
