b514317765996ef9a4ac156903045401278c1ce07dc95112afd6023f3424da2d  final.def
