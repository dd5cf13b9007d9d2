4c9a1c2261473d2a5f9944b819bc211f4e374a19134145101a1d13c29991b310  final.def
