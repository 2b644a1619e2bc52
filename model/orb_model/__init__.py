"""ORB extractor reference model"""
