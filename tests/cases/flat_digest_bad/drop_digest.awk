/^sha256 / && ++digests == 3 { next }
{ print }
