c04712b0fd9bcefb1184240f124d61c279b09e3aeb30c010bdabd16dacdd163f  final.def
