#!/bin/bash
# =============================================================================
# setup.sh    Debian packages and installed tools of the build
# =============================================================================
set -euo pipefail

# Packages
export DEBIAN_FRONTEND=noninteractive
missing=""
for package in make python3 git rsync pngquant; do
  dpkg -s "$package" > /dev/null 2>&1 || missing="$missing $package"
done
# The layout pictures are scaled with ImageMagick's convert.
command -v convert > /dev/null || missing="$missing imagemagick"
if [ -n "$missing" ]; then
  apt-get update -qq
  apt-get install -y -qq $missing
fi

# Tools on the machine image
for command in signoff verilator openroad klayout; do
  command -v "$command" > /dev/null || { echo "missing tool: $command"; exit 1; }
done
