# Digests of the release 1.2 base top, written by make base-top-digests from its build
86b2037b5ba9521631fcd25b64bb60776c6e89ee48e1db1f21af5cb5f926da5e  final.odb
e9ee00c490476f8fa4487c8ce9f3e79a74ca439d0686c2a9da74d79c9efda857  final.def
09479555c8d228303da4fb0f26e0e9abc7fde1d4913c908c0f708d21886662d9  final.v
8f0a1b9d164fed4351acb5f315807579c6ad17ac0622320ba8b45d8a8229b41c  final.spef
