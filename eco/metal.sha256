cc891b97f4d2efb3f14f5eec986fc8fb85ed0877acdb03e42e5e2c9147bdcfc4  final.def
