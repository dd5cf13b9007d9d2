2779a869bb54caf1acd34f0157d9b3d0e7c1b8922c7929b3b0b44b85d40252b8  final.def
